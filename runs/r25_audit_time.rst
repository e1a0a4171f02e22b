Why the ECO database's constraint audit takes longer (r25)
==========================================================

The sign-off command's constraint audit (the checks sdc, constrained, exceptions and clocks share one
timer session a mode) is the longest tool session of a whole run. The command stops a session after
60 minutes times the configuration's ``patience``. Before this record neither configuration set it.

Audit session times (wall time from the session's command file to its last log line)
----------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - machine
     - frozen block, func / shift
     - ECO database, func / shift
   * - r21 / r22 (release 1.0)
     - this one
     - 1,675 / 1,526 s
     - 2,589 / 2,574 s
   * - r24 (release repeat)
     - this one
     - 1,798 / 1,667 s
     - 2,040 / 1,937 s
   * - a clean checkout at 60b689d
     - about 1.5 times slower
     - about 40.5 min, finished
     - stopped at 60 min: the audit had reached 393 of 730 ports of its second port census; SIGNOFF FAIL on sdc, constrained, exceptions, clocks

So the ECO database's audit takes 1.2 to 1.6 times the frozen block's, and on the slower machine it ran
past its time-out. The frozen block's used 47% of its time-out here and about 67% there.

Where the time goes
-------------------

``scripts/port_search_times.tcl`` loads a final database with its sign-off SPEF, reads the functional
SDC and times the timer's search from each input port and to each output port, all paths of both
delay kinds, one port at a time, as the audit's port census asks for them. It was run on the final
databases and SS parasitics of r21 and r22 (``build/signoff/*/layout/final.odb``,
``parasitics/SS.spef``) at one thread, once with the path exceptions left out (the audit's first
census) and once as written (its second), four sessions side by side on a shared machine:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block
     - ECO database
     - ratio
   * - port searches, exceptions left out
     - 477 s
     - 792 s
     - 1.66
   * - port searches, exceptions as written
     - 569 s
     - 902 s
     - 1.59
   * - mean search from an input port (505 ports), as written
     - 1.13 s
     - 1.79 s
     - 1.58
   * - search to an output port
     - about 0.1 ms
     - about 0.1 ms
     -
   * - arrivals the timer holds (``sta::path_count``)
     - 8,026,959
     - 12,900,987
     - 1.61
   * - timing tags / clock infos
     - 85,692 / 41,832
     - 85,692 / 41,832
     - 1.00
   * - pins holding 1,000 arrivals or more
     - 6
     - 2,722
     -

An input port's search costs about the same whatever the port drives (an unread ``axi_rdata`` bit
took as long as a used one): each search from a port propagates the arrivals of the whole design
again, so its cost follows the number of arrivals, and the ratio of the audit times follows the
ratio of the arrival counts (1.61).

Why the ECO database holds more arrivals
----------------------------------------

With propagated clocks the timer keeps, at every pin, one arrival for each launching register whose
clock path it must tell apart for clock reconvergence pessimism removal, and drops one only when the
worst arrival at that pin stays ahead of it even after that register's largest possible credit. The
same pins hold far more such arrivals after the ECO: ``_126345_/Y`` holds 692 in the frozen block and
1,862 in the ECO database, with the same logic in front of it.

The count at each step, with the layout read from DEF:

.. list-table::
   :header-rows: 1

   * - layout and parasitics
     - arrivals
   * - frozen layout, the kit's extraction rules
     - 8,490,376
   * - frozen layout, the kit update's rules
     - 8,097,265
   * - ECO after the swap of banned cells (``1_swapped``), the kit update's rules
     - 7,630,917
   * - ECO after repair and routing (``3_routed``)
     - 14,376,857
   * - ECO final
     - 14,376,857

So neither the raised capacitance nor the swap itself adds arrivals; the ECO's repair of the swapped
layout does. 96% of the added arrivals sit on 3,000 pins. A sample of 660 of them was traced to its
endpoints: 97% of their added arrivals feed the walkers' ``state`` and ``count`` registers (cones of
about 3,000 start points: the merge broadcast, the command scope and the AXI response all reach every
walker), and 860 of the 3,000 pins are outputs of the ECO's split cells (the banned wide AOI cells in
that logic, each replaced by two). The swapped layout missed setup by up to 27.6 ps at the raised
capacitance (SS, functional mode), and the repair sped the missing paths up to its margin. Reasoning, not measured: paths that repair
brings to one target arrive closer together, so fewer arrivals are dominated by the worst one by more
than their clock's credit, and the timer must keep them.

Cause and what was changed
--------------------------

The cause is the repair that the ECO needs: the swapped walker next-state logic missed setup at the
kit update's capacitance, and closing it to the margin packs the arrivals of about 3,000 launching
registers together at each walker's state inputs. Nothing in it is wrong, and there is no fix at the
cause that leaves the design as it is: the design, its constraints and the ECO's margins are
unchanged. The only lever in the database would be less repair, which would take the margin that the
kit update asked for.

The configurations now give the audit the time it needs with margin (each with a comment that gives
these figures): ``patience = 2`` for the frozen block (its longest session, 30 minutes, is 25% of
120 minutes; on the slower machine 34%) and ``patience = 3`` for the ECO database (43 minutes is 24%
of 180; on the slower machine about 36%). ``make signoff`` now prints each whole run's longest checks
and tool sessions and fails when the longest session has used more than half of its time-out
(``scripts/signoff_times.py``; ``make signoff-times-selftest`` shows it failing on a missing report, a
check without seconds and a session past half of its time-out). With patience 1 it fails on r22's
ECO run (43.1 of 60 minutes, 72%).

Left open: the audit still grows with the arrival count, so a later database that packs more paths
to one margin (the 1.25 GHz speed grade has the same size) needs its own measurement.
