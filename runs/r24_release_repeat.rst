Release run repeated with the timing simulation (r24)
=====================================================

r24 is ``make release`` on a fresh clone at b57f456, with ``build/`` an empty link, after the SDF views and the timing simulation were added to ``make views`` and ``make signoff``. RTL, constraints, flow, ECO scripts and sign-off configurations are those of release 1.0 (e929184). It exited 0 after 106 minutes at 8 threads.

.. code-block:: text

   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   SIGNOFF PASS grosseto_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grosseto_tlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views check: pass
   views check: pass
   gls frozen: 24 of 24 runs pass
   gls eco: 24 of 24 runs pass

Both reports have ``release: true``, nothing in ``not_run``, and the record check passed on all 36 figures of each. Setup +39.9 and +23.1 ps, hold +9.9 and +10.1 ps, IR drop 2.79%, power 190.6 and 191.3 mW, skew 52.7/31.5 and 50.0/35.1 ps at SS/FF, SLVT 8.4%, idle 4.3% and 4.2%: every figure equals r21 and r22 (frozen block first, ECO database second). The timing simulation at b57f456 had the bench runs only; the scan shift runs came in a894416 and were run in r23, not here.
