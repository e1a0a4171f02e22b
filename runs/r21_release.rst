Release run (r21 and r22)
=========================

r21 (frozen block) and r22 (ECO database) are ``make release`` run in one piece on a fresh clone of the repository at e929184, with ``build/`` an empty link. ``make release`` is ``make signoff`` with each sign-off run given ``--release`` in place of ``--record``: it built the frozen block from the RTL to GDS, ran ``signoff run signoff/grosseto_tlb.toml --release`` beside the frozen block's own checks, derived the kit update, ran the ECO on the frozen database with its own checks, ran ``signoff run signoff/grosseto_tlb_eco.toml --release``, and built and checked the views of both databases. It exited 0 after 99 minutes at 8 threads; the frozen sign-off run took 39 minutes and the ECO's 54.

Against r19 (d4a2676), e929184 changes only ``make release``, the README and run records; RTL, constraints, flow, ECO scripts and sign-off configurations are the same. The build started from an empty cache, and every figure below equals r19's and r20's to the digits that the reports print.

Verdicts
--------

.. code-block:: text

   PASS  record       36 of 36 items passed
   SIGNOFF PASS grosseto_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  record       36 of 36 items passed
   SIGNOFF PASS grosseto_tlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed: check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power
   ECO checks passed: eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
   views check: pass
   views check: pass

Both reports have ``release: true`` and nothing in ``not_run``. Under the release bars the record check compares the run's main figures with the committed ``runs/signoff.csv`` (written by r19), within 2% (a slack within 2% of the period, 17.4 ps); all 36 figures of each configuration matched exactly. ``signoff/pending`` is empty, so nothing is open. The not-applicable checks are the same as in r19: the kit has no antenna rules, no view is listed for rebuilding, there is no hardened sub-block, and the project lists no fault of its own; the frozen block's configuration freezes nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block
     - ECO database (12% more wire capacitance)
   * - Setup WNS at SS, functional mode (sign-off, estimate)
     - +39.9 ps
     - +23.1 ps
   * - Hold WNS, worst corner FF (sign-off, estimate)
     - +9.9 ps (SS +27.1 ps)
     - +10.1 ps (SS +27.5 ps)
   * - Setup WNS at SS, shift mode
     - +5,359 ps
     - +5,296 ps
   * - Static IR drop (worst rail)
     - 2.79%
     - 2.79%
   * - Power over the workload window (TT, SRAMs counted twice, see r17)
     - 190.6 mW
     - 191.3 mW
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Gate-level simulation (sign-off ``gatesim``, zero delay)
     - 24 of 24: the 12 bench runs on the synthesized and the final netlist, from three random starts and all ones
     - 24 of 24
   * - Skew at SS / FF (own script)
     - 52.7 / 31.5 ps
     - 50.0 / 35.1 ps
   * - SLVT share (own script)
     - 8.4% of 97,888 cells
     - 8.4% of 101,286 cells
   * - Idle against workload power (own script, TT)
     - 4.3% (1.014 against 23.751 mW)
     - 4.2% (1.041 against 24.664 mW)
   * - Banned instances (own script)
     - not applicable (installed kit)
     - 0
   * - Scan shift, equivalence with the RTL
     - 32 chains pass, equal
     - 32 chains pass, equal
   * - Views read back (LEF, Liberty SS/TT/FF, SDC of both modes)
     - pass; ``clk`` minimum period 826.7 ps at SS
     - pass; ``clk`` minimum period 844.2 ps at SS

``runs/signoff_r21.txt`` has the check lines of both reports, the record items for slack and power, and the own checks' verdicts.

Not run or not judged here: gate-level simulation with back-annotated delays; DRC ran on the windows that the sign-off command samples; the SRAM views are typical only, so timing is an estimate to that extent.
