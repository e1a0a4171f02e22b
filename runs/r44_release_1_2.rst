Release 1.2 (r44, r45, r46, r47)
================================

r44 to r47 are ``make release`` on a fresh clone at 2689199, with ``build/`` an empty link, at 8
threads, on a machine of 15 cores and 47 GB. It exited 0 after 244 minutes (09:01:45 to 13:05:28
UTC). It rebuilt the four databases from RTL: the frozen block (r44), the ECO database on the kit
update (r45), the 1.25 GHz speed grade (r46) and the compact derivative (r47). It ran each
configuration's whole sign-off under the release bars (``signoff run --release``), one at a time,
with the own checks of all four, the views of all four and the timing simulation of all four
routed netlists. ``runs/signoff_r44.txt`` holds every check line of the four runs.

.. code-block:: text

   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   speed grade checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells
   compact checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells spare-cells
   frozen: SIGNOFF PASS grosseto_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   peak memory 24.4 GiB, 40.4 min, exit 0: signoff run signoff/grosseto_tlb.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 28.9 min of 120 min (24% of its time-out)
   eco: SIGNOFF PASS grosseto_tlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   peak memory 27.4 GiB, 62.5 min, exit 0: signoff run signoff/grosseto_tlb_eco.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 44.0 min of 180 min (24% of its time-out)
   speed_grade: SIGNOFF PASS grosseto_tlb_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   peak memory 26.1 GiB, 50.5 min, exit 0: signoff run signoff/grosseto_tlb_1250.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 36.4 min of 180 min (20% of its time-out)
   compact: SIGNOFF PASS grosseto_tlb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   peak memory 30.4 GiB, 30.9 min, exit 0: signoff run signoff/grosseto_tlb_compact.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 24.9 min of 180 min (14% of its time-out)
   views check: pass
   views check: pass
   views check: pass
   views check: pass
   gls frozen: 26 of 26 runs pass
   gls eco: 26 of 26 runs pass
   gls speed_grade: 26 of 26 runs pass
   gls compact: 26 of 26 runs pass
   make signoff: 240 min, peak memory 30.4 GiB in the largest sign-off run

All four reports have ``release: true``, verdict PASS and nothing in ``not_run``, and the record
check passed on all 36 figures of each: the frozen block and the ECO database against r19 and r20,
the speed grade against r34 and the compact derivative against r42. The peak memory is the
proportional set size of each run's process tree (``scripts/peak_memory.py``), and the longest
session is the sign-off command's own constraint audit in every run (``scripts/signoff_times.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r44)
     - ECO (r45)
     - speed grade (r46)
     - compact (r47)
   * - period
     - 869 ps
     - 869 ps
     - 800 ps
     - 869 ps
   * - setup, hold (sign-off)
     - +39.9, +9.9 ps
     - +23.1, +10.1 ps
     - +41.6, +9.2 ps
     - +39.3, +9.5 ps
   * - IR drop VDD / VSS
     - 2.79 / 2.57%
     - 2.79 / 2.57%
     - 1.70 / 1.62%
     - 1.85 / 1.72%
   * - power (workload, TT)
     - 190.6 mW
     - 191.3 mW
     - 205.6 mW
     - 192.6 mW
   * - synthesized standard cells
     - 73,989
     - 73,989
     - 73,657
     - 75,060
   * - skew SS / FF (own)
     - 52.7 / 31.5 ps
     - 50.0 / 35.1 ps
     - 54.5 / 33.6 ps
     - 57.2 / 44.8 ps
   * - SLVT share (own), of the cells counted
     - 8.4% of 97,888
     - 8.4% of 101,286
     - 18.4% of 100,140
     - 12.5% of 97,167
   * - ``clk`` minimum period of the SS model
     - 826.7 ps
     - 844.2 ps
     - 763.9 ps
     - 822.8 ps
   * - whole sign-off run, peak memory
     - 40.4 min, 24.4 GiB
     - 62.5 min, 27.4 GiB
     - 50.5 min, 26.1 GiB
     - 30.9 min, 30.4 GiB
   * - longest session against its time-out
     - 28.9 of 120 min
     - 44.0 of 180 min
     - 36.4 of 180 min
     - 24.9 of 180 min

Every figure equals that of the run that the record holds for its configuration. The final DEF
files have these MD5 sums: frozen ``f574fed852770db59d07cc7ba59c8a4f``, ECO
``32bc6310fbe510493d0a7229605ba69d``, speed grade ``e6c49b320d6b75699f8f644297158a04`` and compact
``7a30b67350384041856011340ee66603``; the compact one equals r42's. The spare-cell check of the
derivative found 1.04% of the standard cells in spares, every group with the settings' mix, every
spare input held by a tie cell and every spare output open. Its frozen check (ports and pin order,
by edge, against the frozen block's final layout of the same run) passed, as did the speed grade's.

Time
----

The sign-off runs went one at a time, as one run's peak (up to 30.4 GiB here) leaves no room for a
second on 47 GB. The whole release took 244 minutes against about four hours asked for it:

.. list-table::
   :header-rows: 1

   * - UTC
     - sign-off run
     - beside it
   * - 09:01 to 09:05
     - none
     - synthesis and flow of the frozen block
   * - 09:05 to 09:46
     - frozen (40.4 min)
     - frozen own checks (to 09:26), the ECO (to 09:30), its checks (to 09:48)
   * - 09:46 to 10:35
     - none
     - speed grade flow (to 09:53) and checks (to 10:11), compact flow (to 10:15) and checks (to 10:35)
   * - 10:35 to 11:37
     - ECO (62.5 min)
     - frozen views and timing simulation
   * - 11:37 to 12:28
     - speed grade (50.5 min)
     - ECO views and timing simulation
   * - 12:28 to 12:59
     - compact (30.9 min)
     - speed grade views and timing simulation
   * - 12:59 to 13:05
     - none
     - compact views and timing simulation

For 49 minutes no sign-off run went, although the ECO database had been ready since 09:30: the
schedule started each run only after all the work beside the run before it. The runs were also
slower than alone (the frozen block's 40.4 minutes against 39 in release 1.0's r21, the ECO's
62.5 against 54), since the flows and checks beside them took 8 threads of 15. Without the idle
gap the same work takes about 195 minutes. ``make signoff`` now runs the sign-off runs in a lane of
their own, each as soon as its database is built (``make signoff-lanes-selftest`` checks the order
with stand-ins); that schedule has not yet been timed by a whole ``make release``.

DRC ran on the windows that the sign-off command samples; timing rests on SRAM views that are
typical only, with a 10% derate.
