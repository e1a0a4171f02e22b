Sizing at 56 walkers (r08)
==========================

The specification plans about 85,000 cells and lets ``WALKERS`` range from 16 to 56. At 48 the first synthesis gave 66,489 cells (r01), so r08 took the same RTL with ``WALKERS`` = 56 in a copy of ``tlb_pkg`` and ran the whole flow, which derived a new outline from that netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r04 (48 walkers)
     - r08 (56 walkers)
   * - Synthesized cells
     - 66,489
     - 71,866
   * - Registers
     - 17,417
     - 18,653
   * - Core
     - 300.51 x 200.34 um
     - 303.75 x 202.50 um
   * - Placed standard cells
     - 78,044
     - 87,985
   * - Utilization
     - 61.7%
     - 62.2%
   * - SLVT share
     - 14.1%
     - 17.0%
   * - WNS
     - 5.2 ps
     - -70.5 ps
   * - TNS
     - 0 ps
     - -206.5 ps

Each walker adds about 670 cells, so the top of the range stays 13,000 cells short of the plan, and no value in the range comes nearer than 56. The floorplan and scan check passed at 56 (31 chains of 596 or 597 flops).

The placement target is missed at 56. The worst path runs from a walker's join count (``u_walk.g_walker[37].u_walker.count[1]``) through the decode of walkers with responses to give and a 56-way priority search to ``u_walk.u_walk_rsp.search_walker``, 22 stages of logic in one cycle:

.. code-block:: text

   u_walk.g_walker[37].u_walker.count[1]$_DFFE_PP_/QN     71.7
   ...  done decode and 56-way priority search            839.9
   u_walk.u_walk_rsp.search_walker[1]$_DFFE_PP_/D         884.1
   slack (VIOLATED)                                       -70.5

The next paths are the AR address select (``pick_walker`` to ``axi_araddr``, -29.1 ps) and the merge compare (``copy_vpn`` to the walker state, -17.8 ps), the same classes as in r04, which grow with the number of walkers. Hold and the later stages were not run.
