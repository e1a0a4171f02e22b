ECO for the late kit update on the frozen layout (r20)
======================================================

r20 applies the late kit update by ECO to the frozen routed database, inside the ``make signoff`` run r19 on a clean checkout at d4a2676 (the frozen layout is that of r18). The figures below are from that run; the tables of markers compare it with a first pass on the r18 database. The update bans 93 library cells (every xp33 drive and every AOI or OAI cell with six or more inputs, in all three Vt) and raises wire capacitance 12% on M1 to M7. ``make eco-finish`` ran the four ECO steps in about 3 minutes, ``make eco-checks`` ran the own checks on the result in about 18 minutes, and the sign-off command then ran on ``signoff/grosseto_tlb_eco.toml`` with ``--record``.

Banned cells and slack
----------------------

The frozen layout holds 30,891 instances of banned cells. The swap step replaced 28,066 of them by a permitted drive of the same function and pins, and split the other 2,825 into two permitted cells each, the last of which keeps the name and the output net. After the ECO no banned instance is left.

.. list-table::
   :header-rows: 1

   * - Banned cell (all Vt)
     - Frozen
     - Replacement
   * - OAI22xp33
     - 13,767
     - OAI22xp5
   * - INVxp33
     - 5,757
     - INVxp67
   * - NOR2xp33
     - 3,765
     - NOR2xp67
   * - OAI322xp33
     - 1,376
     - OR3x1 and OAI221xp5
   * - OAI21xp33, NAND2xp33, NAND3xp33, NOR3xp33
     - 3,437
     - next drive up
   * - AOI22xp33, AOI322xp5, AOI21xp33, OAI32xp33
     - 1,704
     - next drive up, or a split
   * - 16 other cells
     - 1,085
     - next drive up, or a split
   * - Total
     - 30,891
     - 0 left

The raised capacitance alone took 24.2 ps of setup slack from the frozen layout (SS, functional mode), and the swaps and splits another 46.2 ps:

.. code-block:: text

   eco: frozen_installed: ss setup 39.6, ss hold 27.5, ff setup 185.8, ff hold 10.0 ps, tns max 0.0
   eco: frozen_raised: ss setup 15.4, ss hold 27.7, ff setup 168.4, ff hold 10.4 ps, tns max 0.0
   eco: swapped: ss setup -30.8, ss hold 28.0, ff setup 167.3, ff hold 8.7 ps, tns max -765.0

Setup repair on the extracted wires, with 15 ps of margin and the clock tree held, cleared the 237 failing endpoints by resizing 135 cells, and hold repair added 530 buffers (449 with the scan enable free and 81 with it held at 0). After routing the worst setup slack was 11.4 ps at SS, under the route step's target of 20 ps, so a second round repaired with 25 ps of margin (207 cells resized, 43 added), routed 211 nets again and ended at 24.9 ps.

Router markers
--------------

The first pass of the ECO on r18 left 2 markers of the same kind as on r16, first seen at the swap step:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:_002710_ inst:u_lookup.g_bank\[3\].u_bank.result_type_q\[0\]$_DFFE_PP_
       bbox = (163.4990, 132.4440) - (163.5280, 132.4440) on Layer M2
   violation type: Lef58EolKeepOut
       srcs: net:_002710_ inst:u_lookup.g_bank\[3\].u_bank.result_type_q\[0\]$_DFFE_PP_
       bbox = (163.4990, 132.4620) - (163.5280, 132.4620) on Layer M2

The markers lie on net ``_002710_`` at a pin of ``u_lookup.g_bank[3].u_bank.result_type_q[0]`` (SDFHx1), a flop that the ECO leaves as it is. The frozen layout is clean there, and ``_117409_`` (OAI33xp33) was placed in another row. The split made it an OR3x1 and an OAI31xp67 of 0.702 um, which the legal placement put at x = 162.810 um, so that its right edge abutted the flop at 163.512 um. With the two cells abutting, the M2 line ends into the two pins cannot both keep their end-of-line spacing. Destroying the wires of ``_002710_`` and routing again three times in each of two rounds left the same 2 markers each time.

The route of each ECO step now reads the marker boxes from the router's report. Cells that the ECO placed or resized within 0.3 um of a marker get one site of padding on each side (two in a second attempt) and are placed again with every other cell held. The wires of every signal net with a pin within 1.5 um of the marker are then destroyed and routed again. In r20 this moved ``_117409_`` by one site to x = 162.756 um and routed 58 nets again, and the second attempt ended with 0 markers. The step fails if markers are still left after three attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass on r18
     - r20
   * - Markers after the swap step
     - 2
     - 0
   * - Markers after the route step
     - 2 (3 attempts in each of 2 rounds)
     - 0 (1 attempt)
   * - Route step
     - 132 s
     - 28 s (two repair rounds)
   * - Router check on the final database
     - 2 markers on M2
     - 0
   * - Setup WNS at SS, final (flow's extraction)
     - 23.5 ps (second round)
     - 24.9 ps (second round)
   * - Hold WNS at FF, final (flow's extraction)
     - 10.6 ps
     - 10.4 ps

``make eco-router-check`` runs the router's own check on the final database, with fill, in 6 s. It fails on the first-pass database, and ``make eco-router-check-selftest`` shifts one routed flop by two sites and sees the check fail with 35 markers on M1 to M3.

Own checks
----------

``make eco-checks`` runs each check on ``build/eco`` and fails if any fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Router markers
     - 0
     - 6 s
   * - Banned instances
     - 0 of 93 banned cells
     - 17 s
   * - Equivalence of the ECO netlist with the RTL (frozen synthesis hints)
     - equivalent, 2.5 GB
     - 38 s
   * - Clock skew at SS / FF (raised-capacitance SPEF, 20,750 sinks)
     - 50.0 / 35.1 ps (limit 60 ps)
     - 206 s
   * - SLVT share
     - 8.4% of 101,286 cells (limit 28%)
     - 16 s
   * - Idle against workload power (TT, standard cells)
     - 1.041 against 24.664 mW, 4.2% (limit 15%)
     - 734 s
   * - Scan shift through every chain (frozen chain list)
     - 32 chains, 20,856 flops, pass
     - 10 s

Every pin of the netlist was annotated in both power runs. The hand-off views of the ECO database (``make views-eco``, extracted with the rules of the kit update) pass their check, with a minimum ``clk`` period of 857.6 ps in the SS model against the 869.6 ps clock.

Changes against the frozen layout
---------------------------------

Fill and taps left out, the ECO added 3,398 instances, removed none and resized 31,154, of which 6,328 also moved. The added cells are the first halves of the splits (1,885 OR3, 652 AND3, 202 AND2, 65 OA331, 15 AO331, 5 OR2 and 1 OA332) and 573 hold buffers (HB1). The resized count holds every swap, the second half of every split and the cells that repair resized. The largest families are OAI22 (13,771), INV (5,835), NOR2 (3,771), OAI322 (1,376), OAI21 (1,082) and NAND2 (1,033). The full table is ``build/eco/reports/eco_changes.rpt`` (``make eco-changes``).

Run times
---------

In r19, at 8 threads beside the frozen block's sign-off run, the swap step took 79 s (54 s of routing), repair 23 s, routing with its second round 28 s and the final views 30 s. The steps rerun on a change of the hash of their inputs, so that a second ``make eco-all`` after touching every script reran no step (seen on the r18 database). ``make eco-checks`` took about 18 minutes, most of it in the two gate-level power runs.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grosseto_tlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off run on the ECO configuration, extracted with the kit update's rules at SS, TT and FF, gives setup +23.1 ps at SS (``u_walk.u_merge.copy_vmid[4]`` to walker 26's stale bit) and hold +10.1 ps, both estimates because the SRAM views are typical only. IR drop is 2.79% on VDD and 2.57% on VSS, routing has 0 violations and 0 opens, DRC and LVS pass, and the frozen check finds 0 changes of ports, pins, pin order, outline, clock tree and held placement. The views of the ECO database pass their check. The release bars (``make release``) were not run on this database.
