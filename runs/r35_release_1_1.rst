Release 1.1 (r35, r36, r37)
===========================

r35 to r37 are ``make release`` on a fresh clone at 38a8fbd, with ``build/`` an empty link, at 8
threads. It exited 0 after 187 minutes (21:46 to 00:53 UTC). It rebuilt
the three databases from RTL: the frozen block (r35), the ECO database on the kit update (r36) and
the 1.25 GHz speed grade (r37), and ran each configuration's whole sign-off under the release bars
(``signoff run --release``), one at a time, with the own checks of all three, the views of all
three and the timing simulation of the two released netlists.

.. code-block:: text

   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   speed grade checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells
   SIGNOFF PASS grosseto_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff times: pass longest session timing/func/SS/audit.log: 31.3 min of 120 min (26% of its time-out)
   SIGNOFF PASS grosseto_tlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff times: pass longest session timing/func/SS/audit.log: 42.7 min of 180 min (24% of its time-out)
   SIGNOFF PASS grosseto_tlb_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff times: pass longest session timing/func/SS/audit.log: 35.7 min of 180 min (20% of its time-out)
   views check: pass
   views check: pass
   views check: pass
   gls frozen: 26 of 26 runs pass
   gls eco: 26 of 26 runs pass

All three reports have ``release: true``, verdict PASS and nothing in ``not_run``, and the record
check passed on all 36 figures of each (the frozen block and the ECO database against r19 and r20,
the speed grade against r34). ``runs/signoff_r35.txt`` holds every check line of the three runs.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r35)
     - ECO (r36)
     - speed grade (r37)
   * - period
     - 869 ps
     - 869 ps
     - 800 ps
   * - setup, hold (sign-off)
     - +39.9, +9.9 ps
     - +23.1, +10.1 ps
     - +41.6, +9.2 ps
   * - IR drop VDD / VSS
     - 2.79 / 2.57%
     - 2.79 / 2.57%
     - 1.70 / 1.62%
   * - power (workload, TT)
     - 190.6 mW
     - 191.3 mW
     - 205.6 mW
   * - synthesized standard cells
     - 73,989
     - 73,989
     - 73,657
   * - skew SS / FF (own)
     - 52.7 / 31.5 ps
     - 50.0 / 35.1 ps
     - 54.5 / 33.6 ps
   * - SLVT share, idle power (own)
     - 8.4%, 4.3%
     - 8.4%, 4.2%
     - 18.4%, 4.2%
   * - ``clk`` minimum period of the SS model
     - 826.7 ps
     - 844.2 ps
     - 763.9 ps
   * - longest session against its time-out
     - 31.3 of 120 min
     - 42.7 of 180 min
     - 35.7 of 180 min

The frozen block's and the ECO database's figures equal release 1.0's and 1.0.1's. The speed
grade's equal those of r34 and of the own checks of r33 (the same database, byte for byte, in the
working tree). The speed grade's frozen check (ports, pins, pin order and outline against the
frozen block's final layout of the same run) passed, and ``speed grade checks`` includes no
instance of a banned cell.

The timing simulation of the speed grade's routed netlist was not part of this ``make release`` (its
``gls`` step runs the two released netlists). It was run next, as r38, on the same clone and views
(``make sg-gls``, 7 minutes): every bench run and the scan shift at SS and at FF, with the clock at
800 ps and the mean clock arrival of 325.4 ps (SS) from the views, pass 26 of 26, with no timing-check
violation. ``make signoff`` now runs it beside the other two. DRC ran on the windows that the sign-off command samples; timing rests
on SRAM views that are typical only. The whole release took 187 minutes, against 127 for r29 and
r30 with two configurations.
