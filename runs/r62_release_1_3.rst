Release 1.3 (r62 to r66)
========================

r62 to r66 are ``make release`` on a fresh clone at a066c70, with ``build/`` an empty link, at 8
threads, on a machine of 15 cores and 47 GB. It started at 12:39:32 UTC and ended after 178 minutes
(``make signoff: 178 min``), with no failed step. It rebuilt the five databases from RTL: the frozen
block (r62), the ECO database on the kit update (r63), the 1.25 GHz speed grade (r64), the compact
derivative (r65) and the derivative's ECO database (r66). It ran each configuration's whole sign-off
under the release bars (``signoff run --release``), one at a time, each as soon as its database was
built and the run before it had ended, with the own checks, views and timing simulation of all five
beside them, one step at a time. ``runs/signoff_r62.txt`` holds every check line of the five runs.

.. code-block:: text

   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   speed grade checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells
   compact checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells spare-cells
   compact ECO checks passed: ce-equivalence ce-scan-shift ce-reset-x ce-skew ce-vt-share ce-idle-power ce-banned-cells ce-spare-cells ce-changes
   frozen: SIGNOFF PASS grosseto_tlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   peak memory 24.6 GiB, 37.0 min, exit 0: signoff run signoff/grosseto_tlb.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 26.1 min of 120 min (22% of its time-out)
   eco: SIGNOFF PASS grosseto_tlb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   peak memory 26.4 GiB, 40.2 min, exit 0: signoff run signoff/grosseto_tlb_eco.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 30.0 min of 180 min (17% of its time-out)
   speed_grade: SIGNOFF PASS grosseto_tlb_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   peak memory 29.3 GiB, 39.1 min, exit 0: signoff run signoff/grosseto_tlb_1250.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 28.0 min of 180 min (16% of its time-out)
   compact: SIGNOFF PASS grosseto_tlb_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   peak memory 30.0 GiB, 29.1 min, exit 0: signoff run signoff/grosseto_tlb_compact.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 23.6 min of 180 min (13% of its time-out)
   compact_eco: SIGNOFF PASS grosseto_tlb_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   peak memory 30.1 GiB, 28.5 min, exit 0: signoff run signoff/grosseto_tlb_compact_eco.toml --release
   signoff times: pass longest session timing/func/SS/audit.log: 22.7 min of 180 min (13% of its time-out)
   views check: pass (five times)
   gls frozen: 26 of 26 runs pass
   gls eco: 26 of 26 runs pass
   gls speed_grade: 26 of 26 runs pass
   gls compact: 26 of 26 runs pass
   gls compact_eco: 26 of 26 runs pass
   largest work step beside the runs: peak memory 4.4 GiB, 8.3 min, exit 0: make --no-print-directory -j1 cp-gls
   make signoff: 178 min, peak memory 30.1 GiB in the largest sign-off run, peak memory 32.7 GiB for runs and work together

All five reports have ``release: true``, verdict PASS and nothing in ``not_run``. The record check
passed on every figure: 42 of 42 for each of the first four, against r57, r54, r55 and r58, and 62
of 62 for the derivative's ECO database against r61. The frozen block's and the derivative's ECO
database's ``final.def`` have the same md5 as the working databases of r57 and r61.

``lock`` is not applicable in these runs: the clone stands where the sign-off command finds no
locked files beside it ("there is no ../shared/lock, so nothing was compared"). ``signoff lock`` in
the project's own checkout at the same commit a066c70 gave LOCK PASS (0 of 14 locked files missing or
changed, 0 pending rows off the locked list), and the lock check passed in every recorded run
(r54, r55, r57, r58, r61).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r62)
     - ECO (r63)
     - speed grade (r64)
     - compact (r65)
     - compact ECO (r66)
   * - period
     - 869 ps
     - 869 ps
     - 800 ps
     - 869 ps
     - 869 ps
   * - setup, hold (sign-off)
     - +35.5, +8.5 ps
     - +33.3, +8.3 ps
     - +40.0, +9.4 ps
     - +37.0, +8.8 ps
     - +42.9, +4.5 ps
   * - IR drop (worst rail)
     - 2.78%
     - 2.78%
     - 1.70%
     - 1.84%
     - 1.85%
   * - power (workload, TT)
     - 188.1 mW
     - 189.1 mW
     - 201.3 mW
     - 192.4 mW
     - 192.0 mW
   * - synthesized standard cells
     - 74,951
     - 74,951
     - 73,406
     - 75,747
     - 77,542
   * - skew SS / FF (own)
     - 44.0 / 36.5 ps
     - 47.0 / 42.7 ps
     - 49.4 / 41.4 ps
     - 56.9 / 52.7 ps
     - 56.8 / 53.5 ps
   * - SLVT share, idle power (own)
     - 13.0%, 3.9%
     - 13.1%, 3.9%
     - 21.1%, 4.1%
     - 9.9%, 3.8%
     - 10.7%, 3.6%
   * - SS model minimum period (views)
     - 821.9 ps
     - 845.7 ps
     - 770.1 ps
     - 838.5 ps
     - 868.997 ps

The derivative's ECO database's SS timing model gives a minimum period of 868.997 ps, 0.003 ps under
869 ps; the views check passes. On the same database, parasitics and model constraints, the timer's
``report_clock_min_period`` gives 841.6 ps between registers and 852.9 ps with port paths, and the
worst setup slack of the model session is +16.2 ps, so the model's figure does not come from those
paths; where it comes from was not found. Before the release, the working views of that database
had read 863.6 ps, because they were r60's: ``make ce-views`` passes ``-o`` with the database, and the
timing models did not depend on anything else that had changed (mended at 1cb7163).

Timing: the databases took 26 minutes in all (12:39 to 13:05), the five whole runs 174 minutes back
to back from 12:43 to 15:50 (37.0, 40.2, 39.1, 29.1 and 28.5 min with the waits for each database), and
the work beside them (checks, views and timing simulation of five configurations) ended at 15:03.
That is 66 minutes less than release 1.2's 244 minutes for four configurations, so the two-lane
schedule of make's own prerequisites has now been timed by a whole release.

Left open
---------

- The derivative's ECO database has +4.5 ps of hold at FF, less than the 4 to 6 ps by which flat
  timing at a top has been seen to read hold worse inside a block; its skew has 3.2 ps of room at SS
  and its SS model minimum period 0.003 ps.
- Setup and hold rest on typical-only SRAM views, DRC ran on the windows that the sign-off command
  samples, and flat top-level timing has not been run.
- The miss answer time of Grosseto-TLB interface (Response ports) is checked by the bench's sustained
  miss loads, not derived for every traffic.
