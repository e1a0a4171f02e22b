Placement at high repair effort (r04, r06, r07)
===============================================

r04 is r02 with setup repair at high effort, set in the repair hook of the tool folder. It is the placed design of commit c6e0700 at ``WALKERS`` = 48 and meets the specification's placement target, a setup slack no worse than -43 ps (5% of 869 ps) at SS with scan flops, clock gates, 5% derates and 26 ps of uncertainty:

.. code-block:: text

   worst slack max 5.24
   tns max 0.00

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r02
     - r04
   * - WNS
     - -2.4 ps
     - 5.2 ps
   * - TNS
     - -2.4 ps
     - 0 ps
   * - Placed standard cells
     - 78,044
     - 78,044
   * - Scan flops
     - 17,403
     - 17,403
   * - Clock gates
     - 2,058
     - 2,058
   * - SLVT share
     - 14.1%
     - 14.1%
   * - Area with macros
     - 37,135 um2
     - 37,135 um2
   * - Utilization
     - 61.7%
     - 61.7%

Outline, pins and macros are those of r01 (306.99 x 204.66 um die).

Sensitivity
-----------

The same netlist was placed again with the placement density at 0.55 (r06) and 0.65 (r07) in place of 0.60. r06 missed by 4.7 ps and r07 by 42.8 ps, at the edge of the target. The margin at placement is therefore small, and the paths below decide it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - Density
     - WNS
     - TNS
   * - r06
     - 0.55
     - -4.7 ps
     - -26.0 ps
   * - r04
     - 0.60
     - 5.2 ps
     - 0 ps
   * - r07
     - 0.65
     - -42.8 ps
     - -182.8 ps

RTL paths to shorten
--------------------

These paths are logic-bound, with at most a few tens of ps of wire, and they recur across r01 to r07. They are left for RTL changes, since no constraint is loosened.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Path
     - Worst seen
     - Logic
   * - Each walker's ``vpn`` (and ``u_walk.u_merge.copy_vpn``) to ``count``, ``state``, ``fill_state``, ``active`` and ``stale`` of every walker
     - -58 ps (r01)
     - One-cycle merge compare of the miss against 48 walkers, then join or allocate
   * - ``u_walk.u_walk_rsp.search_walker`` to ``hold_rid``, ``hold_type``, ``hold_port``
     - -73.6 ps (r03)
     - Walker index broadcast to the 96 PRT entries, compare and priority select in one cycle
   * - ``g_walker[*].u_walker.active`` to ``u_walk.walkers_active``
     - 16.6 ps (r04)
     - Population count of 48 bits through a tree of full adders
   * - ``u_walk.u_axi_master.beat_id`` to ``u_walk.u_walk_engine.step_ppn``
     - -34 ps (r01)
     - R beat ID decode and walker select before the entry decode
   * - ``u_walk.u_axi_master.pick_walker`` and ``g_walker[*].level`` to ``axi_araddr``
     - -37 ps (r01)
     - 48-to-1 select of the walker's table address
   * - ``rsp0_ready`` to ``rsp3_ready`` to ``u_rsp_port.remaining_q``
     - -34 ps (r01)
     - Logic behind an input with a 390 ps budget, which the plan registers at the pin
   * - ``u_walk.u_walk_engine.step_valid`` to ``g_walker[*].u_walker.level``
     - 5.2 ps (r04)
     - Step decode fanned out to 48 walkers
   * - ``u_core_reset.distribute[1]`` to ``axi_arvalid``
     - -7 ps (r01)
     - The internal reset reaches the AXI pin through the whole reset tree

Scan and floorplan
------------------

32 chains are stitched: 31 on ``clk`` with 556 or 557 flops each, and chain 31 with the 154 ring flops. The 14 stages of the seven synchronisers stay plain flops and out of the chains. ``scan_en`` drives 17,403 SE pins of flops and 2,058 of clock gates through a buffer tree of 17 levels.

``make check-floorplan`` passed on the placed DEF:

.. code-block:: text

   pass  outline                die 306.99 x 204.66, core 300.51 x 200.34 um
   pass  utilization            0.617 of the core (start 0.62, at most 0.70 placed)
   pass  macros                 42 placed
   pass  macro_orientation      R0 and MY, pins toward their channels
   pass  macro_channels         abutted or rows of 15 um and more
   pass  macro_halos            2.0 um kept clear of cells and rows
   pass  pin_sides              826 signal pins on their edges
   pass  routing_layers         signals M2-M7, clocks M4-M7, supply pins on M8 and M9
   pass  scan_chains            32 chains, core 556 to 557 flops, ring 154
   0 checks failed

The check was shown to fail on a copy of the placed DEF with the pin of ``req0_valid`` moved to (0.012, 100.0) um on the west edge. It exited with 1 and reported:

.. code-block:: text

   FAIL  pin_sides              1 faults: {req0_valid on left at (0.01, 100.00), expected top}
   1 checks failed

With a DEF that does not exist it exits with 1 as well.

Early sign-off
--------------

The early sign-off run on the placed DEF passed lock, placement (taps, all 78,044 cells), constrained, exceptions and sdc, in both modes. Because the repository did not yet hold ``design.json``, the run used a copy of ``signoff/grosseto_tlb.toml`` whose design description lists the same top, RTL files, clocks and resets. ``make early`` runs it on the repository's own configuration once ``design.json`` is in place. A run of the crossings check alone on the same DEF, with the same stand-in description, passed its 6 items, with the shift-mode reset entry listed but not verified.

Not run
-------

Hold, the clock tree, routing, extraction, power and IR drop were not run on r04. The fast corner is not loaded at placement. The timing figures rest on the SRAMs' typical views with the 10% derate and are estimates.

The picture shows r04 without the power grid. It is drawn from the placed DEF by ``make picture`` (``scripts/layout_image.tcl``).

.. image:: placed.png
