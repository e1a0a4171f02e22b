First synthesis and placement (r01, r02)
========================================

Both runs take the RTL of commit c6e0700 at ``WALKERS`` = 48 through synthesis, floorplan, power grid, scan insertion, global placement, scan stitching, repair and detailed placement, with the functional constraints (``constraints/func.sdc``). Timing is at SS, 0.63 V and 100 C, with ideal clocks, 5% derates, 10% on the SRAMs and 26 ps of setup uncertainty.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, macros included
     - 66,489
   * - Registers
     - 17,417
   * - Cell area by Liberty, macros included
     - 34,196 um2
   * - Standard-cell area by LEF
     - 9,297 um2
   * - Clock gates inferred
     - 2,041, for 15,249 register bits
   * - Estimated miss before layout
     - 55 ps

The count is 22% short of the planned 85,000 cells. The paths that synthesis reported as longest were the reset distribution register ``u_core_reset.distribute[1]`` to ``axi_arvalid`` and to the enable of ``u_walk.u_miss_gate``, the enables of fine clock gates behind ``u_walk.fill_vmid``, and the R beat ID ``u_walk.u_axi_master.beat_id`` to ``u_walk.u_walk_engine.step_ppn``.

Core size
---------

The floorplan stage derives the outline from the netlist (``core_size.txt`` in the build folder):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Term
     - um2
   * - Standard cells
     - 9,297
   * - Scan growth, 17,417 flops at 0.073 each
     - 1,270
   * - Repair growth, 10% of the cells
     - 930
   * - Macros
     - 25,510
   * - Core at 62%
     - 59,688

The core is 300.51 x 200.34 um and the die 306.99 x 204.66 um, both 3:2, which gives a starting utilization of 61.5%. The wings (168 um high) and the spine, which must hold the walk-cache column, do not bind at this size.

Timing after placement
----------------------

r01 placed with the LVT and RVT libraries alone and missed by far more than the 43 ps allowed:

.. code-block:: text

   worst slack max -53.34
   tns max -11764.24

Its worst paths were the merge (each walker's ``vpn`` to the join count and state of every walker, 246 endpoints down to -58 ps in a fresh timing session), the walk engine's step to the walker level, and ``rsp0_ready`` to ``remaining_q`` of the response port. Each is logic of 12 to 16 stages with little wire, so placement could not shorten them.

r02 lets setup repair use SLVT cells as well. The repair then swapped the critical cells and the miss fell to 2.4 ps, on one endpoint (``u_lookup.u_miss_arb.count_q`` to ``out_q``). SLVT cells are 14.1% of the 78,044 placed cells, within the specification's 28%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r01 (LVT, RVT)
     - r02 (with SLVT)
   * - WNS
     - -53.3 ps
     - -2.4 ps
   * - TNS
     - -11,764 ps
     - -2.4 ps
   * - Placed cells
     - 79,108
     - 78,044
   * - SLVT share
     - 0%
     - 14.1%

Hold, clock tree, routing and overflow were not run.
