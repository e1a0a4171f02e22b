make signoff from a clean checkout (r19)
========================================

r19 is ``make signoff`` run in one piece on a fresh clone of the repository at d4a2676, with ``build/`` an empty link. It built the frozen block from the RTL to GDS, ran the sign-off command on it with ``--record``, ran the project's own checks, derived the kit update, ran the ECO on the frozen database with its own checks, ran the sign-off command on the ECO configuration with ``--record``, and built the views of both databases. The frozen flow is the one of r18 and gave the same layout, figure for figure.

A first start at 4901030 asked for ``--release --record`` in one run, which the sign-off command refuses ("CI and releases compare figures with the record; write it in a run of your own"). ``make signoff`` now records, and ``make release`` applies the release bars in runs of their own against the committed record.

Frozen block
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grosseto_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
   * - Setup WNS at SS (sign-off, estimate)
     - +39.9 ps, ``req3_valid`` to ``u_lookup.g_port[3].u_req_port.ready_q``
   * - Hold WNS (sign-off, estimate)
     - +9.9 ps
   * - Power over the workload window (TT, SRAMs counted twice, see r17)
     - 190.6 mW
   * - Static IR drop
     - 2.79% VDD, 2.57% VSS
   * - Router markers, DRC, LVS
     - 0, pass (258 rules, sampled windows), pass
   * - Coverage, mutants
     - 100% of 1,200 lines and 585 branches; 27 of 30 and 18 of 20 in control logic
   * - Skew at SS / FF (own script)
     - 52.7 / 31.5 ps
   * - SLVT share (own script)
     - 8.4% of 97,888 cells
   * - Idle against workload power (own script, TT)
     - 4.3% (1.014 against 23.751 mW)
   * - Scan shift, equivalence, four-state reset, floorplan
     - 32 chains (667 to 668 flops, ring 154) pass; final netlist equal to the RTL; pass; pass

The ECO half of the same run is recorded in r20. ``runs/signoff_r19.txt`` has excerpts of both reports. The frozen sign-off run took 44 minutes beside the own checks and the ECO, and the whole ``make signoff`` about 111 minutes at 8 threads. The release bars (``make release``) were not run in this session.
