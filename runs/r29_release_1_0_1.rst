Release 1.0.1 (r29, r30)
========================

r29 and r30 are ``make release`` on a fresh clone at f9f096f, with ``build/`` an empty link, at 8
threads. It exited 0 after 127 minutes. Against release 1.0 (e929184) the commit changes no RTL, constraint or limit, and no layout
setting that the released databases use. It adds the sign-off time-outs of r25 (``patience = 2`` for the frozen block and 3 for the
ECO database), the check of each whole run's longest session against its time-out, the timing views
and timing simulation that came after 1.0 (r23, r24), and two flow settings, a folder of wire RC
and a list of do-not-use cells, whose defaults are the kit's files and no cell. The placed frozen
block was first rebuilt in the working tree with those settings at their defaults, and its DEF had
the same SHA-256 as release 1.0's.

.. code-block:: text

   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   SIGNOFF PASS grosseto_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff times: pass longest session timing/func/SS/audit.log: 30.7 min of 120 min (26% of its time-out)
   SIGNOFF PASS grosseto_tlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff times: pass longest session timing/func/SS/audit.log: 49.2 min of 180 min (27% of its time-out)
   views check: pass
   views check: pass
   gls frozen: 26 of 26 runs pass
   gls eco: 26 of 26 runs pass

Both reports have ``release: true`` and nothing in ``not_run``, and the record check passed on all 36
figures of each. Setup +39.9 and +23.1 ps, hold +9.9 and +10.1 ps, power 190.6 and 191.3 mW, skew
52.7/31.5 and 50.0/35.1 ps at SS/FF, SLVT 8.4%, idle 4.3% and 4.2%: every figure equals release 1.0's
(frozen block first, ECO database second). ``runs/signoff_r29.txt`` holds the reports' check lines
and the time lines.

Audit times
-----------

.. list-table::
   :header-rows: 1

   * - configuration
     - patience, time-out
     - audit, func / shift
     - longest session against time-out
   * - frozen block
     - 2, 120 min
     - 1,842 / 1,724 s
     - 30.7 min, 26%
   * - ECO database
     - 3, 180 min
     - 2,950 / 2,447 s
     - 49.2 min, 27%

For its last 20 minutes the ECO run shared the machine with a CI run from a clean clone, which is
why its audit took 49 minutes here against 34 to 43 in r22 and r24. Its time-out now leaves it more
than three times that. The whole release took 127 minutes against 99 and 106 for r21 and r24 for
the same reason, and because its timing simulation includes the scan shift runs (26 a database).
