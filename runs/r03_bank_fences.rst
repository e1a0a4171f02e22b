Bank logic fenced in the channels (r03)
=======================================

The placer spreads the logic of each bank (``u_lookup.g_bank[b]``, about 300 cells and 108 um2 of standard cells) toward the spine, so in r02 only a part of it stood in the 19 um channel between the bank's facing pairs. The median x of bank 0's cells was 74.8 um, against a channel from 20 to 39 um.

r03 put each bank's cells in a fence over its channel, with everything else as in r02. Timing got worse, and the new worst paths lay away from the banks, in the PRT search of the walk response (``u_walk.u_walk_rsp.search_walker`` to ``hold_rid``):

.. code-block:: text

   u_walk.u_walk_rsp.search_walker[3]$_DFFE_PP_/QN   40.4
   ...  buffer tree of the walker index, 6 stages        237.6
   ...  compare against the PRT entries, priority select  879.7
   slack (VIOLATED)                                      -73.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r02
     - r03 (bank fences)
   * - WNS
     - -2.4 ps
     - -73.7 ps
   * - TNS
     - -2.4 ps
     - -636.3 ps

The fences were dropped, and the placer keeps placing the bank logic by timing. The run shows that the PRT search moves by about 70 ps with the placement of its neighbours, so it is listed among the RTL paths to shorten (r04).
