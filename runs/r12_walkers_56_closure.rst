Placement at WALKERS = 56 (r12 to r14)
======================================

Synthesis gave 66,489 cells at ``WALKERS`` = 48 and about 670 cells for each further walker, so no setting in the accepted range of 16 to 56 reaches the estimate of 85,000 cells. ``WALKERS`` is set to 56, the nearest, which gives 73,705 cells at synthesis (r12) and 74,142 after the second round of path fixes (r14). The outline follows the netlist until RTL freeze, so it grew to 313.47 x 208.82 um (die, core 306.99 x 204.66 um).

At 56 walkers the first placement (r08) missed 869 ps by 70.5 ps. The long paths were the 56-way selects of the walk side: the AR address, the R beat's walker lookup, the PRT search, the status popcount and the fill stale check into the crossbar. Each was split at a group of eight walkers with a register between the two levels, in places where no specified latency is spent. The walk occupancy stays 415 cycles (limit 432).

r12 then showed the response output registers placed mid-die, 140 um from their pins. r13 holds each port pair's request and response registers in an inclusive region of the north strip under its pins, which removed those paths and exposed the R-beat lookup (-36.2 ps). r14 is the second round of fixes.

.. code-block:: text

   r14: worst slack max -21.62
        tns max -21.62
   Startpoint: u_walk.u_cmd.scope_vmid[0]
   Endpoint:   u_walk.g_walker[42].u_walker.stale

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
   * - r08
     - ``WALKERS`` = 56, RTL of the 48-walker closure
     - -70.5 ps
     - -206.5 ps
   * - r12
     - first round of walk-side pipelining
     - -25.0 ps
     - -25.1 ps
   * - r13
     - port registers in the north strip
     - -36.2 ps
     - -258.3 ps
   * - r14
     - second round (R beat, sweep scope, walk response, merge, fill slot)
     - -21.6 ps
     - -21.6 ps

r14 is within the placement target of -43 ps (5% of the period). The one violating path is the command's scope broadcast to the stale bits of all 56 walkers in the cycle after acceptance, which is mostly wire. Registering the mark inside each walker removed it, but the placement then moved unrelated logic and missed by 77.3 ps, so that change is not in the tree. Clock tree and routing have been run only on the 48-walker placement (r10, r11), and the SLVT share was not measured for r12 to r14.
