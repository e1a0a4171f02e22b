Placement with both corners loaded (r09)
========================================

The clock tree and hold repair need the SS and FF libraries in one session, so r09 loaded both corners in every stage and otherwise repeated r04. Placement and setup repair then did much worse:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r04 (SS alone)
     - r09 (SS and FF)
   * - WNS at SS
     - 5.2 ps
     - -94.4 ps
   * - TNS at SS
     - 0 ps
     - -640.7 ps
   * - Placed standard cells
     - 78,044
     - 82,196
   * - SLVT share
     - 14.1%
     - 16.0%

The worst paths were the population count of active walkers (``g_walker[42].u_walker.active`` to ``u_walk.walkers_active[3]``, -94.4 ps, nine full adders in RVT) and the AR address select (-53.9 ps). Repair added 4,000 cells more than in r04 and still left these paths at RVT.

The placement stages therefore load the slow corner alone (``stage_corners`` in each stage script), and ``flow/load.tcl`` loads both corners for any stage that names none. r04 was run again after that change and gave the same figures.
