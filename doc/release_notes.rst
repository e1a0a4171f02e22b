Grosseto-TLB release notes
==========================

A release is a commit at which ``make release``, run from a clean checkout, rebuilt every configuration that the release holds to GDS and gave **SIGNOFF PASS** under the release bars (``signoff run --release``) on each. Under those bars every figure of a run must lie within 2% of the committed record in ``runs/signoff.csv``, and nothing may be open in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 is commit a066c70. ``make release`` from a fresh clone at that commit (runs r62 to r66, ``runs/r62_release_1_3.rst``) took 178 minutes at 8 threads. It rebuilt all five databases to GDS and gave SIGNOFF PASS under the release bars for each of them, with every own check, the views check and the timing simulation (26 of 26 runs at SS and FF) passing on all five.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Checks passed
     - Record matched
     - Longest tool session (constraint audit)
   * - Frozen block
     - r62
     - 28
     - r57, 42 of 42 figures
     - 26.1 of 120 min
   * - ECO database at the kit update
     - r63
     - 29
     - r54, 42 of 42 figures
     - 30.0 of 180 min
   * - 1.25 GHz speed grade
     - r64
     - 29
     - r55, 42 of 42 figures
     - 28.0 of 180 min
   * - Compact derivative
     - r65
     - 29
     - r58, 42 of 42 figures
     - 23.6 of 180 min
   * - Compact derivative's ECO database (``signoff/grosseto_tlb_compact_eco.toml``)
     - r66
     - 29
     - r61, 62 of 62 figures
     - 22.7 of 180 min

The sign-off command's ``lock`` check was not applicable in these runs, because the clone stood where no locked files are found beside it; ``signoff lock`` at a066c70 in the project's checkout passed. The largest run held 30.1 GiB and the runs and the work beside them together 32.7 GiB, so the five runs went one at a time, each as soon as its database was built and the run before it had ended. The five databases took 26 minutes, the whole runs 187 minutes from the first database's end to the last run's end, and the work beside them ended 47 minutes before the last run.

The release carries the repaired RTL (9e4eb54; Grosseto-TLB design review, R31 to R34), with a test of each fault in ``tb/tlb_tests_added.svh``, and the locked testbench that counts hit latency from acceptance (7 cycles on every configuration). Every configuration was laid out again from synthesis. The compact derivative's tree stage clones small clock gates whose registers lie far apart and its leaves take a third balance round, and its post-route stage reads the constraints again after the balance rounds. The compact derivative's ECO database is new in this release: the held response port of Grosseto-TLB interface (Held response port), made as an all-layer ECO on the derivative's final database, with 5,819 instances added, 171 removed and none of the derivative's moved or resized, and no spare cell used. Its own equivalence check proves it in two steps through the patched synthesis (``tools/README.rst``). The scan shift of the timing simulation runs the ring clock a quarter period behind the core clock (Grosseto-TLB testbench, Scan shift check).

Release 1.3 leaves these items to the top:

- The timing is an estimate to the extent that the SRAM views are typical only.
- Clock skew at SS has 16.0 ps of room in the frozen block, 13.0 ps in the ECO database, 10.6 ps in the speed grade, 3.1 ps in the compact derivative and 3.2 ps in its ECO database.
- Hold has +8.3 to +9.4 ps on the first four and +4.5 ps at FF on the derivative's ECO database, which is the room for a top that times the block flat; for the ECO database it is less than flat timing has been seen to take (Grosseto-TLB integration, What the timing models contain).
- The derivative's ECO database's SS timing model gives a minimum period of 868.997 ps, 0.003 ps under 869 ps, while the timer's own minimum period on the same database is 852.9 ps with port paths; the cause of the difference was not found.
- DRC ran on the windows that the sign-off command samples, and flat top-level timing has not been run.
- The miss answer time of Grosseto-TLB interface (Response ports) is checked by the bench's sustained miss loads and not derived for every traffic; with fills off, a stream of joins to one page can hold the response search on its walker.
- In release 1.2 the port strips of the frozen block, the ECO database and the speed grade held no port logic, because scan replacement had emptied their port groups; the flow that builds those three is unchanged, and release 1.3 did not look at their strips again.

``signoff/pending`` is empty.

Release 1.2
-----------

Release 1.2 is commit 2689199. ``make release`` from a clean checkout at that commit (runs r44 to r47, ``runs/r44_release_1_2.rst``) took 244 minutes at 8 threads. It rebuilt all four databases to GDS and gave SIGNOFF PASS under the release bars for each of them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Checks passed
     - Record matched
     - Longest tool session (constraint audit)
   * - Frozen block
     - r44
     - 29
     - r19, 36 of 36 figures
     - 28.9 of 120 min
   * - ECO database at the kit update
     - r45
     - 30
     - r20, 36 of 36 figures
     - 44.0 of 180 min
   * - 1.25 GHz speed grade
     - r46
     - 30
     - r34, 36 of 36 figures
     - 36.4 of 180 min
   * - Compact derivative (``signoff/grosseto_tlb_compact.toml``)
     - r47
     - 30
     - r42, 36 of 36 figures
     - 24.9 of 180 min

The derivative's 30 checks include its frozen check of the released ports and of their order by edge. Every own check of the four databases passed, the derivative's spare-cell check among them. The four sets of views passed their check, and the timing simulation of all four routed netlists with their SDF at SS and FF passed 26 of 26 runs each. This release is the first whose ``make release`` runs the timing simulation of every routed netlist. The frozen block, the ECO database and the speed grade are as in release 1.1, and every one of their figures equals 1.1's. ``runs/signoff_r44.txt`` holds the check lines of the four reports.

The largest run held 30.4 GiB (the compact derivative), so the four ran one at a time. The 244 minutes are about the four hours asked for a release, but for 49 of them no sign-off run went, because the schedule of that commit started each of the last three runs only after all the work beside the run before it, so the ECO's run waited for all the flows and own checks. A schedule that starts each run as soon as its database is built would have taken about 195 minutes. ``make signoff`` has had such a schedule since this release, and it has not yet been timed by a whole release.

The compact derivative is new in this release. It is release 1.0's RTL at 869 ps, built on the updated kit from synthesis on, in the outline that the floorplan of a cost-reduced GPU fixes. Its die is 291.168 x 194.13 um (56,524 um2), which is 8,985 um2 or 13.7% less than the release's 65,509 um2, at 72.4% starting utilization against the release's 61.9%. The release's arrangement does not fit there, so the derivative has its own floorplan (``flow/floorplan_compact.tcl``, derived in Grosseto-TLB plan, Compact derivative). Both bank wings stand on the south edge with 12 um channels, the walk cache stands in two columns beside the spine, the port strip is placed above the wings, and the side pins are on M6 beside the upper banks. Each edge carries the release's pins in the release's order, which sign-off's frozen check holds. The derivative carries 101 groups of spare cells (1,010 cells, 1.04% of its standard cells, ``doc/compact_spare_cells.txt``).

Its first floorplan (r39) lost the port strips at scan replacement, as the released databases had too. With the strips kept (r40), placement met timing with +40.0 ps and global routing found no congested place. The first whole sign-off run (r41) failed on placement legality, with hold buffers inside the port regions, and on port skew, and the own skew check read 192.9 ps at SS on r40's database. The port groups now end at placement, the command engine is held in the spine, and the post-route balance resizes slow clock buffers and holds the leaves within 50 ps of the latest leaf (``runs/r39_compact_floorplan.rst``, ``runs/r41_compact_signoff.rst``). The whole sign-off run r42, on the database of 9e18a46, gave SIGNOFF PASS with 29 checks, setup +39.3 ps, hold +9.5 ps and IR drop 1.85%. Its figures are the derivative's record in ``runs/signoff.csv``, ``runs/signoff_r42.txt`` holds its check lines, and every own check passed on that database, the spare-cell check among them. Its views passed their check, and the timing simulation of its routed netlist passed 26 of 26 runs at SS and FF (r43) once the simulation wrapper's clock alignment check was given one 1 ps step of tolerance. A latency of 174.5 ps at FF had put the wrapper's copy of the clock half a step off, and every FF run had stopped on it. The release run r47 rebuilt the same database byte for byte.

Release 1.2 leaves these items to the top:

- The timing is an estimate to the extent that the SRAM views are typical only.
- Clock skew at SS has 7.3 ps of room in the frozen block, 5.5 ps in the speed grade and 2.8 ps in the compact derivative.
- Hold has +9.2 to +10.1 ps, which is the room for a top that times the block flat (Grosseto-TLB integration, What the timing models contain).
- The derivative's command region leaves about 500 um2 of its rows empty.
- DRC ran on the windows that the sign-off command samples.
- The port strips of the released databases hold no port logic, because their port groups lost every member at scan replacement (found on the derivative, r39). They keep them as released.

``signoff/pending`` is empty.

Faults found after release 1.2, in every one of its databases (Grosseto-TLB design review, R31 to R34):

- Under a sustained miss load with a 100-cycle memory, the walk responses of walkers 30 to 55 were not given while the load lasted, because the response search took the lowest walker first.
- A walk response waiting for a full response queue, whose walker had been freed, could be given after a command's acknowledge with the translation from before the command.
- With ``rst_n`` and ``ring_rst_n`` asserted together, the ports could open before the ring left its reset, with the configuration from before it.
- ``reqP_ready``, ``cmd_ready`` and ``axi_rready`` were still high in the first cycle of the internal core reset.

The repaired RTL is 9e4eb54, released in release 1.3.

Release 1.1
-----------

Release 1.1 was commit 38a8fbd. ``make release`` from a clean checkout at that commit (runs r35, r36 and r37, ``runs/r35_release_1_1.rst``) took 187 minutes. It rebuilt all three databases to GDS and gave SIGNOFF PASS under the release bars for each of them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Checks passed
     - Record matched
     - Longest tool session (constraint audit)
   * - Frozen block
     - r35
     - 29
     - 36 of 36 figures
     - 31.3 of 120 min
   * - ECO database at the kit update
     - r36
     - 30
     - 36 of 36 figures
     - 42.7 of 180 min
   * - 1.25 GHz speed grade (``signoff/grosseto_tlb_1250.toml``)
     - r37
     - 30
     - 36 of 36 figures
     - 35.7 of 180 min

The speed grade's 30 checks include no change against the frozen block's final layout in ports, pins, pin order and outline. Every own check of the three databases passed, the speed grade's with no banned instance, and the three sets of views passed their check. The timing simulation of the two netlists released before (the frozen block and the ECO database) passed 26 of 26 runs each. The speed grade's timing simulation was not part of the release run, and it passed 26 of 26 runs on the same netlist afterwards (r38). The frozen block and the ECO database are as in release 1.0.1, and every one of their figures equals 1.0's. ``runs/signoff_r35.txt`` holds the check lines of the three reports. ``signoff/pending`` was empty, so nothing was open against the specification.

The 1.25 GHz speed grade is new in this release. It is the same RTL with an 800 ps core clock, built on the updated kit from synthesis on and placed in the released block's outline with the same pins in the same order. It needs no RTL change. Synthesis with SLVT cells allowed and at the higher effort brought the placed miss from 88 to 27 ps (r26, r27), and the flow closed the rest. Its first whole sign-off run (r31) failed on IR drop alone (3.01%, at the VMID table's 5.5 um SRAM), which M5 straps at half the release's pitch fixed (1.70%). The run after that (r32, at 2c57409) gave SIGNOFF PASS, but the own skew check on that database read 61.2 ps at SS against the specification's 60 ps. The flow was then changed to balance the clock leaves in two rounds ahead of the post-route repair (r33, at dd9e6c1), which gives 54.5 ps, and every own check passed on the new database. Its whole sign-off run r34 at 81f3c14 gave SIGNOFF PASS with 29 checks, setup +41.6 ps, hold +9.2 ps and IR drop 1.70%, and its figures replaced r32's in ``runs/signoff.csv``. The release run r37 rebuilt the same database and passed (``runs/r26_speed_grade_trial.rst`` to ``runs/r35_release_1_1.rst``). Its smallest margin is clock skew, with 5.5 ps of room at SS. Its routed layout coloured by unit is ``runs/units_1250.png``, and its routed layout ``runs/final_1250.png``.

Release 1.0.1
-------------

Release 1.0.1 was commit f9f096f. ``make release`` from a clean checkout at that commit (runs r29 and r30, ``runs/r29_release_1_0_1.rst``) rebuilt both databases to GDS and gave SIGNOFF PASS under the release bars for both.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Checks passed
     - Record matched
     - Longest tool session (constraint audit)
   * - Frozen block (``signoff/grosseto_tlb.toml``)
     - r29
     - 29
     - 36 of 36 figures
     - 30.7 of 120 min (26%)
   * - ECO database at the kit update (``signoff/grosseto_tlb_eco.toml``)
     - r30
     - 30
     - 36 of 36 figures
     - 49.2 of 180 min (27%)

The ECO database's 30 checks include no change against the frozen database in ports, pins, pin order, outline, clock tree and the macro, tap and row-end placement. Every figure equals release 1.0's, and every own check of both databases and the check of both sets of views passed. ``signoff/pending`` was empty, so nothing was open against the specification.

What changed against release 1.0 is configuration and scripts, not the design. The sign-off command stops each tool session after 60 minutes times the configuration's ``patience``. The constraint audit of the ECO database takes about 1.6 times the frozen block's, because the timer carries 1.6 times as many arrivals after the ECO's repair of the walkers' next-state logic, and on a slower machine it ran past that limit (``runs/r25_audit_time.rst``). The frozen block now has ``patience = 2`` and the ECO database 3, and ``make signoff`` fails when a whole run's longest session uses more than half of its time-out. In release 1.0's runs r21 and r22 the audit had taken 27.9 and 43.1 minutes of 60.

The release also carries the SDF views and the timing simulation added after release 1.0, and flow settings for a configuration's own wire RC and do-not-use cells, whose defaults leave the released databases as they were. The timing simulation of both routed netlists with their SDF (``make gls``, ``make gls-eco``), first run as r23 on release 1.0's databases, passes every testbench run and the scan shift at SS and at FF (26 of 26 on each database), with timing-check violations only on synchroniser first stages.

Release 1.0
-----------

Release 1.0 was commit e929184. ``make release`` from a clean checkout at that commit (runs r21 and r22, ``runs/r21_release.rst``) took 99 minutes at 8 threads. It rebuilt both databases to GDS and gave SIGNOFF PASS under the release bars for both, the frozen block with 29 checks and the ECO database at the kit update with 30. Each run matched the committed record of r19 and r20 in all 36 of its figures, and every own check of both databases and the check of both sets of views passed. ``runs/signoff_r21.txt`` holds excerpts of both reports. ``signoff/pending`` was empty, so nothing was open against the specification.

The RTL freeze of 65b2ef4 was reopened once before this release, at d8fddc8, for idle power (Grosseto-TLB design review, R17).

Release 1.0 left to the top that the timing is an estimate to the extent that the SRAM views are typical only, and that clock skew at SS has 7.3 ps of room in the frozen block. Gate-level simulation had run with zero delay only (the sign-off command's, on the synthesized and final netlists), not with back-annotated delays, and DRC ran on the windows that the sign-off command samples. The constraint audit of the ECO database used 43.1 of its 60 minutes in r22 and later ran past them on a slower machine, which release 1.0.1 fixed.
