Compact derivative floorplan (r39, r40)
=======================================

The compact derivative is release 1.0's RTL at 869 ps in the GPU floorplan's outline of
291.168 x 194.13 um, built in its own folder on the kit update: the 93 banned cells are left out of
synthesis and of every layout stage, and the estimates and extraction use the raised capacitance.
Synthesis keeps the release's settings (LVT and RVT, default effort). Both runs went from synthesis
through floorplan, grid, scan replacement, global placement, scan stitching, spare cells and the
placement stage with its repair, timed at SS with scan flops, clock gates, 5% OCV and 26 ps of
uncertainty in the functional mode, and then on through the tree, routing, the post-route stage and
fill (``make cp-finish``, 8 threads).

Synthesis gave 75,102 cells with 20,888 registers. The floorplan stage counted 10,978 um2 of cells,
1,523 um2 of scan growth, 1,098 um2 of repair growth and 25,510 um2 of macros, a starting
utilization of 72.4% in the 54,037 um2 core. The release's arrangement needs 296.2 x 201.6 um and does
not fit, so the derivative's floorplan (Grosseto-TLB plan, Compact derivative) puts the wings on the
south edge, narrows the bank channels to 12 um and moves the walk cache into two columns beside the
spine.

.. list-table::
   :header-rows: 1

   * - run
     - port groups
     - placed WNS
     - global route
     - routed setup, hold (flow)
     - router violations
   * - r39
     - lost at scan replacement
     - +27.7 ps
     - no congested place
     - +26.3 ps, +10.1 ps
     - 0
   * - r40
     - kept by scan replacement
     - +40.0 ps
     - no congested place
     - +31.8 ps, +6.3 ps
     - 0

r39: an empty port strip
------------------------

Placement met timing and global routing found no congested place, but the layout picture showed the
north strip empty and the port logic at the foot of the spine, 170 um from its pins. Cells by height
after placement:

::

   y 170-180 um   5,049 cells
   y 180-190 um     734 cells
   y 190-192 um      58 cells

The floorplan put 562 flops of each port into its region in the strip, but scan replacement makes a
new instance for every flop and drops the old one, and with it its group. At placement the four port
groups had no member left, and their regions kept every other cell out of the strip. The worst placed
paths were the pin paths of the response ports (``rsp3_ready`` to the response counter, +27.7 ps).
The release's databases were built the same way, and their port strips are empty too.

Fix: scan replacement adds the scan flop to its flop's group. The release keeps its behaviour through
a setting, so that its databases stay as released.

r40: port strips in use
-----------------------

With the groups kept, the port logic stands in the strip under its pins, and placed WNS rose to
+40.0 ps (worst: walk response search to its stale register). The tree stage read -11.8 ps before
routing, global routing +40.3 ps after its repair, and the final stage +31.8 ps of setup and +6.3 ps of
hold. Spare cells: 101 groups of ten, 1.02% of the standard cells. Its sign-off is run r41.

Not run on r39 and r40: the own skew check (run on r40's database in r41), views and timing
simulation.
