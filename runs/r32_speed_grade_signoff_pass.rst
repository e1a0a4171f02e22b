Speed grade signed off on the denser grid (r32) and its skew (r33)
==================================================================

r32 is ``signoff run signoff/grosseto_tlb_1250.toml --record`` at 2c57409, on the speed grade's
database with M5 straps at 2.7 um (r31). It took 41 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6997 % (at most 3), 11.9 mV at u_walk.u_vmid_table.u_attr.u_macro
   SIGNOFF PASS grosseto_tlb_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff times: pass longest session timing/func/SS/audit.log: 30.0 min of 180 min (17% of its time-out)

Setup +38.2 ps, hold +7.4 ps (estimates, typical-only SRAM views), IR drop 1.70% VDD and 1.62% VSS,
power 205.5 mW, 73,657 synthesized standard cells, and the released block's ports, pins, pin order and
outline unchanged. Its 34 figures are recorded in ``runs/signoff.csv``; ``runs/signoff_r32.txt`` holds
the check lines.

The own skew check failed on that database (61.2 ps at SS, r31's record gives the cause), so r32 alone
does not sign the speed grade off. The skew was then fixed in the flow (r33, dd9e6c1): the
post-route balance runs two rounds, each routed and extracted before the next and before the
repair.

.. list-table::
   :header-rows: 1

   * - database
     - skew SS / FF
     - setup, hold (flow)
     - setup, hold (sign-off)
   * - r32, one balance round after the repair
     - 61.2 ps / not run
     - +34.2 ps, +8.2 ps
     - +38.2 ps, +7.4 ps (whole run)
   * - second round after the repair (tried)
     - 54.3 / 33.6 ps
     - +36.6 ps, -0.9 ps
     - not run
   * - r33, two rounds before the repair
     - 54.5 / 33.6 ps
     - +36.2 ps, +9.4 ps
     - +41.6 ps, +9.2 ps (slack and electrical groups only)

On r33's database every own check passed (``make sg-checks``): floorplan and scan, equivalence with
the RTL, 32 scan chains, the four-state reset check, skew 54.5/33.6 ps, SLVT 18.4%, idle power 4.2%
(1.259 against 29.933 mW) and no banned instance.

A second round after the repair fixed the skew but moved clocks under hold fixes that were already
placed. With both rounds ahead of the repair, the repair sees the final arrivals. The whole sign-off
run on r33's database was not run in r32's session; it is r34 (``runs/r34_speed_grade_signoff.rst``),
whose hold slack (9.2 ps) differs from r32's recorded 7.4 ps by more than the record's 2%.
