Grosseto-TLB integration
========================

Grosseto-TLB is delivered to the GPU top as one flat hard block, ``grosseto_tlb``. It sits between the L1 TLB crossbar on its north side and the memory hub on its south side, with the command processor and the register ring on its west side. Its ports and their behaviour are given in Grosseto-TLB interface, and its floorplan and clocking in Grosseto-TLB plan. These notes give what the top must provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 869 ps (1.15 GHz)
     - Core clock. Every port except the ring and chain 31 of the scan is timed to it. The pin is in the middle of the north edge.
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - Register ring clock, asynchronous to ``clk``. No phase or frequency relation to ``clk`` is assumed. The pin is on the west edge.

In scan shift both clocks run at 10 ns. The two clocks are asynchronous and each chain shifts on one of them (chain 31 on ``ring_clk``); the block's timing simulation of the shift runs ``ring_clk`` a quarter period behind ``clk``. In phase, ring-domain flops change the functional data pins of some core flops inside their timing-check window; the scan enable leaves those pins unselected, but a tester's simulation with the kit's cell models reports the violations. Both clocks must run while their resets are low, because every reset in the block is synchronous. The block's clock insertion delay is carried in its timing model, and every port budget below counts from the mean clock arrival at the block's registers.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring domain. Both are active low and synchronous to their own clock. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles. These minimum lengths, what each does alone and together, and when the ports open again are given in Grosseto-TLB interface (Clocks and resets).

The memory hub must be reset by the same ``rst_n`` as the block, and its own reset latency must fit the one counted in the minimum length of ``rst_n``, so that no read issued before a core reset is answered after it. The ports stay closed after a core reset until the first configuration load has completed, and the core takes no load while ``ring_rst_n`` is low, so ``ring_rst_n`` must also be released for the core to open. ``ring_rst_n`` reaches a two-flop synchroniser in the ``clk`` domain as well as the ring domain's own, so it needs no timing relation to ``clk``.

Port timing
-----------

The block was constrained and closed with the budgets below. A budget is the part of the cycle used outside the block, as input delay before its pins and output delay after them, with 0 ps as the least. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 18 18

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - Request and response
     - ``req*``, ``rsp*``
     - ``clk``
     - 390 ps
     - 4.0 ns
   * - AXI4 read master
     - ``axi_*``
     - ``clk``
     - 435 ps
     - 4.0 ns
   * - Command
     - ``cmd_*``
     - ``clk``
     - 435 ps
     - 4.0 ns
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - Scan
     - ``scan_*``
     - ``clk``, ``ring_clk``
     - 40% of the period
     - 40% of the period
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - own clock
     - 50% of the period
     - 4.0 ns

The top's path from its launching register to an input pin, and from an output pin to its capturing register, must each fit within that port's budget. Setup is closed at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. Every port is registered at its pin inside the block.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Faces
   * - North
     - ``reqP_*`` and ``rspP_*`` in pairs by port, with ``clk`` and ``rst_n`` in the middle
     - L1 TLB crossbar
   * - South
     - ``axi_*``
     - Memory hub
   * - West
     - ``cmd_*``, ``ring_in_*``, ``ring_out_*``, ``ring_clk`` and ``ring_rst_n``, below the west bank wing
     - Command processor and register ring
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``, below the east bank wing
     - Test access

The outline is a 3:2 rectangle with its long sides north and south, fixed at RTL freeze: a die of 313.47 x 208.98 um around a core of 306.99 x 204.66 um. Pin positions and shapes are those of the LEF. The 826 signal pins sit on the die edge, on M5 along the north and south edges (633 pins) and on M4 and M6 along the west and east edges (97 and 96 pins).

Signals use M1 to M7 only, and the abstract blocks those layers over the whole outline. M8 and M9 carry the chip's power. The block's M8 and M9 straps are its supply pins (``VDD`` and ``VSS``), and the top's grid connects to them there. The straps are 1.6 um wide at a pitch of 21.6 um for each net, horizontal on M8 and vertical on M9. The abstract has no blockage on M8 or M9, so that the top's grid can connect to the supply pins. No top-level signal is expected to cross the block.

Power
-----

The specification's static IR-drop limit of 3% per rail is the block's own share, counted from its M8 and M9 pins. The drop of the top's grid down to those pins adds to it and must be budgeted at the top. The block's IR analysis takes the standard-cell power of the sustained workload and, for each SRAM, the power of its Liberty view plus the specification's figure (1.6 mW per 256x64, 1.0 mW per 128x64 and 0.3 mW per small macro), because the sign-off power check adds the second to the first. The SRAMs then draw 166.8 mW in place of the specification's 59.8 mW, so the drop that the README gives is pessimistic.

The specification's idle limit holds the standard-cell power with the clock running and no traffic within 15% of the sustained-workload power. It is measured with the activity of the idle and workload runs, and the figures are given with the power run that made them.

Scan
----

There are 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, with one ``scan_en`` for all of them, and the ECO database keeps them as they are. Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``ring_clk``. Shift runs at 100 MHz. ``scan_en`` must be low in functional operation. The SRAMs are not on the chains. The chain lengths are set by the scan stitch of the implementation and are given with the netlist.

The two databases
-----------------

The frozen block is signed off with the kit as installed. The ECO database is the same routed layout after the late kit update: every instance of a banned cell is swapped for a permitted cell of the same function or split into two, timing is repaired at 12% more wire capacitance on M1 to M7, and the touched nets are routed again. Outline, pins, pin order, macro placement, the clock tree, the scan chains, the clocks, the resets and the port budgets are the same in both, and the ECO netlist is proved equal to the RTL. The top must use the ECO database's views together with the updated kit.

Hand-off views
--------------

The block is handed over twice: the frozen block, signed off with the kit as installed, and the ECO database, re-closed on the late kit update. ``make views`` builds one hand-off from a routed database folder (``VIEWS_SOURCE``, default ``build/flow``) into ``build/views/NAME`` (``VIEWS_NAME``, default ``frozen``), and ``make views-eco`` builds the other from ``build/eco`` into ``build/views/eco``. The top must take the ECO database's views together with the updated kit, and the frozen block's with the kit as installed. Which of the two databases has passed sign-off, and with what figures, is stated in the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - How it is made
   * - GDS
     - ``grosseto_tlb.gds``
     - Copy of the database's merged GDS (``final.gds``), with the cells' and SRAMs' layouts.
   * - LEF
     - ``grosseto_tlb.lef``
     - Abstract of the routed database: outline, signal pins with their layers and shapes, ``VDD`` and ``VSS`` pins on M8 and M9, and a blockage over the whole outline on each of M1 to M7.
   * - Liberty
     - ``grosseto_tlb_ss.lib``, ``grosseto_tlb_tt.lib``, ``grosseto_tlb_ff.lib``
     - Timing model of the functional mode at one corner, written in a session that loads only that corner's libraries and reads the view's SPEF.
   * - Netlist
     - ``grosseto_tlb.v``
     - Copy of the final Verilog (``final.v``), with the scan chains and without fill and tap cells.
   * - SPEF
     - ``grosseto_tlb.spef``
     - Extracted from the routed database with the rules file given by ``VIEWS_RC_RULES``.
   * - SDC
     - ``grosseto_tlb_func.sdc``, ``grosseto_tlb_shift.sdc``
     - Each mode's constraints, read on the routed database at SS and FF and written back as plain SDC.
   * - SDF
     - ``grosseto_tlb_ss.sdf``, ``grosseto_tlb_ff.sdf``
     - Cell and interconnect delays with timing-check limits of the routed netlist at one corner, written in a session with that corner alone, from the view's SPEF and the functional constraints, input drivers included. The SRAMs' delays are those of their typical view (218 ps from clock to read data for the bank SRAMs), without the 10% derate that the constraints give them in static timing. Beside each, ``work/latency_CORNER.txt`` gives the mean clock arrival at the registers of ``clk`` and ``ring_clk``, which a timing simulation needs to place its clock edges (Grosseto-TLB testbench, Timing simulation of the routed netlists).

The frozen block's views take the kit's extraction rules (``rcx_patterns.rules`` of the ASAP7 platform). The ECO database's views are extracted at the raised capacitance, with the rules file of the kit update (``build/kit_update/rcx_patterns.rules``, ``ECO_RC_RULES``). ``make views-eco`` fails where that file or the ECO database is missing, and never starts the ECO steps. ``VIEWS_THREADS`` (default 4) sets the threads of each session. The sessions' logs stand in ``logs/`` of the view folder.

Corners
~~~~~~~

Each model takes the standard-cell libraries of one corner of the ASAP7 kit, in all three thresholds, as the layout flow reads them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Model
     - Libraries
     - ``clk`` minimum period
     - ``req0_valid`` setup, hold
     - ``rsp0_valid`` clock to output, rising
     - ``clk`` insertion delay
   * - SS, 0.63 V, 100 C
     - ``*_SS_nldm_*``
     - 826.7 ps / 844.2 ps
     - 13.2, 219.1 ps / 27.5, 217.3 ps
     - 482.9 to 527.8 ps / 509.7 to 557.2 ps
     - 260.0 to 338.0 ps / 271.0 to 346.5 ps
   * - TT, 0.70 V, 25 C
     - ``*_TT_nldm_*``
     - 643.3 ps / 669.2 ps
     - -0.7, 162.0 ps / 9.9, 160.5 ps
     - 357.5 to 388.7 ps / 375.6 to 408.3 ps
     - 197.9 to 250.7 ps / 205.2 to 258.0 ps
   * - FF, 0.77 V, 0 C
     - ``*_FF_nldm_*``
     - 555.7 ps / 590.1 ps
     - -12.6, 131.2 ps / -4.0, 130.1 ps
     - 287.2 to 312.3 ps / 301.2 to 327.4 ps
     - 161.7 to 207.8 ps / 164.5 to 213.4 ps

Each cell gives the frozen block's figure, then the ECO database's, from the views of the release runs r21 and r22. Each figure is taken at a clock transition of 0 ps and the smallest table entry for data transition and load; setup and hold are the larger of the rise and fall constraints, the clock-to-output range spans the two arcs that the model writes, and the insertion delay spans its minimum and maximum clock tree paths. Every figure rests on SRAM views that are typical only, so the figures are estimates.

What the timing models contain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written with the block's own clock tree, propagated, and every arc is timed from the ``clk`` or ``ring_clk`` pin. The arcs therefore carry the block's insertion delay, which gives the large input hold times and long clock-to-output times in the table above. The port budgets of the block count from the mean clock arrival at its registers, so the top's clock must reach the ``clk`` pin earlier than its own registers by about the block's insertion delay.

Each model is written in a timer session that has its one corner loaded, since with several corners in one session the fast model takes the slow corner's clock-to-output, which would hide hold misses at the top. The models are written from the functional constraints with every ``set_driving_cell`` removed, because a model counts the clock port's driver into every arc. The top times its own drivers into the pins.

The block's derates (5% on cells and nets, 10% on the SRAM cells) are part of the setup and hold checks on the inputs and of the minimum period of ``clk``. The clock-to-output and clock tree arcs are written without them, and the top's own derates apply to those. The minimum period of ``clk`` also counts the block's setup uncertainty of 26 ps, while the port arcs carry none.

A top that times the block flat, with the block's netlist and SPEF read beside its own, sees the block's clock tree driven by its own clock net, not by an ideal edge. Hold inside the block can then read a few picoseconds worse than in the block's own sign-off. The block's sign-off hold slack with the repaired RTL, +8.5 ps for the frozen block, +8.3 ps for the ECO database, +9.4 ps for the speed grade, +8.8 ps for the compact derivative and +4.5 ps (at FF) for the derivative's ECO database (runs r57, r54, r55, r58 and r61; see Grosseto-TLB, Targets and results), is the room for that. The derivative's ECO database has less room than the 4 to 6 ps by which flat timing has been seen to read hold worse inside a block, so a top that holds it must time it flat. Flat timing at the top has not been run here.

The models leave out:

- the SRAMs' corner behaviour, because their only view is typical and it is read into every corner with the 10% derate;
- the shift mode, which is given by its SDC alone, since ``scan_en`` is held low;
- the exceptions between ``clk`` and ``ring_clk``, which bound only paths inside the block;
- arcs on ports that no register reads or drives, namely ``axi_rlast``, 64 bits of ``axi_rdata``, ``cmd_arg[63:49]``, the constant outputs ``axi_arlen``, ``axi_arsize`` and ``axi_arburst``, and ``scan_en``;
- noise, power and leakage models, and current-source delay tables.

The model's area is that of its cells and macros (39,136 um2). The footprint is the LEF's.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The SDC of each mode is written by the timer from the constraints in ``constraints/``, after they are read on the routed database with the clock tree built. It holds no ``source`` command, no variable, no procedure and no path of the build machine. Each port delay names, with ``-reference_pin``, the clock pin of the register whose arrival is nearest the mean arrival at SS and FF, as in the layout flow (``u_walk.g_walker[15].u_walker.table_ppn[22]$_DFFE_PP_/CLK`` for ``clk`` in the frozen block). The drivers and loads of the ports are kept. Read alone with the netlist and SPEF of its views at SS, the functional SDC gives a setup slack of 41.0 ps on the frozen block and 25.0 ps on the ECO database (views of the release runs r21 and r22), within 2 ps of the sign-off command's 39.9 and 23.1 ps, which come from its own extraction.

Check of the views
~~~~~~~~~~~~~~~~~~

``make views`` ends with ``scripts/check_views.tcl``, which reads the views back. The LEF's and every Liberty's pin names, directions and bus widths must equal the netlist's ports. The LEF must have ``VDD`` and ``VSS`` on M8 and M9 only, signal pins on M1 to M7 only, and blockages over the outline on M1 to M7 and on no other layer. The Liberty files must each have the one cell, both supply pins, timing arcs and a minimum period on ``clk``, and no two corners may give the same period. The SDC files must hold only SDC commands, no ``source``, variable or path, and name only ports, instances and clocks that exist. Its report is ``check.rpt`` in the view folder. A missing or empty file, or a line that the check cannot parse, fails it.

``make views-check-selftest`` feeds the check one broken view at a time, and passes only when each is caught for its reason: a LEF pin renamed, a LEF output turned into an input, the abstract before its supply-layer blockages are removed, a Liberty without the ``rsp0_valid`` pin, a Liberty whose ``axi_araddr`` bus is one bit short, the slow model given twice, a missing Liberty, an SDC with a ``source`` line, and ``constraints/func.sdc`` itself.

The views of the release runs r21 and r22 (``make views`` and ``make views-eco`` inside ``make release`` at e929184), and the SDF files written from them for run r23:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - View
     - Frozen block
     - ECO database
     - Result of the check, both
   * - ``grosseto_tlb.gds``
     - 179 MB
     - 182 MB
     - copy of the merged GDS
   * - ``grosseto_tlb.spef``
     - 153 MB
     - 159 MB
     - read by the timing-model and SDF sessions
   * - ``grosseto_tlb.v``
     - 12.5 MB
     - 12.8 MB
     - 87 ports, 826 bits
   * - ``grosseto_tlb.lef``
     - 130 kB
     - 130 kB
     - pass
   * - ``grosseto_tlb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 1.9 MB each
     - 1.9 MB each
     - pass, 1,468 timing groups each
   * - ``grosseto_tlb_func.sdc``, ``_shift.sdc``
     - 388 kB each
     - 420 kB each
     - pass
   * - ``grosseto_tlb_ss.sdf``, ``_ff.sdf``
     - 168 MB each
     - 152 MB each
     - read whole by the timing simulation, every cell matched (not part of the views check)

``make views-check-selftest`` caught all 9 broken views on the frozen block's views of the release run r21.

The 1.25 GHz speed grade
------------------------

The speed grade is a third database of the same block for a core clock of 800 ps. It takes the released block's place: the outline, the pins, their order and their shapes are the same, and sign-off's frozen check holds them to the frozen block's final layout. It is built on the updated kit, so the top must use it with the updated kit, as the ECO database. Clocks, resets, scan and the ring are as above, and the port budgets are the same but for the two that follow the period.

.. list-table::
   :header-rows: 1

   * - Port
     - Release, 869 ps
     - Speed grade, 800 ps
   * - Request and response, input and output
     - 390 ps
     - 390 ps
   * - AXI4 and command, input and output
     - 435 ps
     - 435 ps
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 30, functional mode
     - 347.6 ps (40%)
     - 320 ps (40%)
   * - ``rst_n``
     - 434.5 ps (50%)
     - 400 ps (50%)
   * - Ring, and chain 31
     - 4.0 ns
     - 4.0 ns

``make sg-views`` writes its views into ``build/views/speed_grade``, extracted with the kit update's rules, with the functional SDC from ``constraints/func_1250.sdc``, one corner a session as above, and checks them as above. The macro placement and the supply pins on M8 and M9 are the release's. Its M5 straps stand at half the release's pitch, and its clock tree has more buffers at the leaves (two rounds of post-route balance), so its insertion delay is longer than the release's; its models carry it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Model
     - ``clk`` minimum period
     - ``req0_valid`` setup, hold
     - ``rsp0_valid`` clock to output, rising
     - ``clk`` insertion delay
   * - SS, 0.63 V, 100 C
     - 763.9 ps
     - -50.9, 222.4 ps
     - 499.5 to 526.2 ps
     - 285.7 to 359.7 ps
   * - TT, 0.70 V, 25 C
     - 599.7 ps
     - -48.2, 167.8 ps
     - 368.8 to 387.6 ps
     - 214.8 to 267.3 ps
   * - FF, 0.77 V, 0 C
     - 532.1 ps
     - -45.7, 135.1 ps
     - 294.8 to 309.1 ps
     - 173.9 to 218.3 ps

The figures come from the speed grade's views of the release run r37 (``make release`` at 38a8fbd), read as for the release's table. At SS the model's minimum period leaves 36.1 ps under 800 ps. Against the release's frozen block, the insertion delay is about 26 ps longer at SS and the input hold about 3 ps larger, so a top that takes the speed grade in the released block's place balances its clock to the speed grade's own models, not to the release's.

The compact derivative
----------------------

The compact derivative is a fourth database of the same RTL at the release's 869 ps, for the GPU floorplan of a cost-reduced GPU. Its outline is 291.168 x 194.13 um (56,524 um2, 13.7% less than the release's 65,509 um2) around a core of 284.688 x 189.81 um at the release's margins. It is built on the updated kit from synthesis on, so the top must use it with the updated kit, as the ECO database and the speed grade. Clocks, resets, scan, the ring and every port budget are the release's.

Each port stays on its edge, and each edge keeps the release's pin order, which sign-off's frozen check holds against the frozen block's final layout. The positions along the edges are the derivative's own:

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Edge
     - Pins
     - Layer
     - Span
   * - North
     - 426
     - M5
     - 2.0 to 289.1 um, request and response ports in pairs, ``clk`` and ``rst_n`` in the middle
   * - South
     - 207
     - M5
     - 113.0 to 178.2 um, under the spine between the walk cache columns
   * - West
     - 128
     - M6
     - 87.6 to 169.5 um, beside the upper banks
   * - East
     - 65
     - M6
     - 87.9 to 169.2 um, beside the upper banks

The side pins stand on M6 beside the upper banks, not below the wings as in the release, because the wings reach the south edge. M6 crosses the macros, and the wires to those pins run over the banks. The supply pins are the release's kind (M8 and M9 straps, 1.6 um wide at 21.6 um for each net) and the M5 straps stand at 2.7 um.

``make cp-views`` writes its views into ``build/views/compact``, extracted with the kit update's rules, with the release's functional SDC, one corner a session, and checks them as above.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Model
     - ``clk`` minimum period
     - ``req0_valid`` setup, hold
     - ``rsp0_valid`` clock to output, rising
     - ``clk`` insertion delay
   * - SS, 0.63 V, 100 C
     - 822.8 ps
     - 10.1, 170.3 ps
     - 433.8 to 471.3 ps
     - 244.4 to 348.8 ps
   * - TT, 0.70 V, 25 C
     - 645.1 ps
     - -6.5, 130.1 ps
     - 326.9 to 346.4 ps
     - 183.9 to 261.8 ps
   * - FF, 0.77 V, 0 C
     - 567.8 ps
     - -11.2, 107.9 ps
     - 263.8 to 278.1 ps
     - 149.6 to 213.8 ps

The figures come from the derivative's views of run r42's database (``make cp-views``), read as for the speed grade's table. At SS the model's minimum period leaves 46.2 ps under 869 ps. The derivative's pins stand elsewhere along the edges and its clock tree is its own, so a top that takes it balances its clock to the derivative's own models.

Spare cells
~~~~~~~~~~~

The derivative carries 101 groups of spare cells for metal-only fixes, 1,010 cells in all, about 1% of its standard cells. A group is one tie-low cell and nine spares, all RVT:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
   * - ``spare_G_tie``
     - TIELOx1, driving the net ``spare_G_low``
   * - ``spare_G_0``, ``spare_G_1``
     - INVx2
   * - ``spare_G_2``
     - BUFx4
   * - ``spare_G_3``, ``spare_G_4``
     - NAND2x1
   * - ``spare_G_5``, ``spare_G_6``
     - NOR2x1
   * - ``spare_G_7``
     - AOI22x1
   * - ``spare_G_8``
     - DFFHQNx1

Seventy-five groups stand on an 18 um grid over the standard-cell rows, two beside each of the seven groups of eight walkers, four beside the merge and two in each port's part of the north strip. Every spare input is on its group's ``spare_G_low`` net and every spare output is open. The spares, the tie cells and the tie nets are marked do-not-touch, except the spare flops. No spare is on a scan chain. A spare flop's clock pin is on its tie net, so in a metal-only fix it must be cut from that net and joined to the nearest leaf net of the clock tree, and the fix's timing run must then show that leaf's skew and hold. ``doc/compact_spare_cells.txt`` lists every spare and tie cell with its place, and is written by ``make cp-spare-list`` from the final database.

The compact derivative's ECO database
-------------------------------------

The ECO database (``grosseto_tlb_compact_eco``) is the compact derivative with the held response port change of Grosseto-TLB interface (Held response port), made by an all-layer ECO on the derivative's routed database. Its ports, pin shapes, pin order, outline, macros, grid and clock root are the derivative's, and no cell of the derivative moves. Its views are built with ``make ce-views`` into ``build/views/compact_eco``, in the same form as the others, and a top that holds the derivative takes them in place of the derivative's. Its clock tree is the derivative's with new leaf buffers, copies of four leaf drivers, branches from the response gate that reach the new registers beyond that gate's tree, and one more leaf balance round; core clock skew is 56.8 ps at SS and 53.5 ps at FF on the database with the repaired RTL (r61's). Its views pass the views check, with an SS model minimum period of 868.997 ps against 869 ps (release 1.3, r66), which leaves the top no room on that figure; the timer's own minimum period on the same database and constraints is 852.9 ps with port paths, and where the model's figure comes from was not found. It is released in release 1.3 (a066c70).

The top and the L1 TLB crossbar must keep to these rules of the interface, which the block does not enforce:

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - Every requester keeps at most 24 requests outstanding on its port at all times, from acceptance until its response is taken, hits included. An L1 TLB crossbar that serves several L1 TLBs on one port counts for all of them.
     - A held port then occupies at most 24 walkers, 24 PRT entries and 24 miss-queue entries, and the other ports keep theirs.
   * - The walker limit in the configuration registers stays at 32 or more.
     - With fewer walkers, a held port's 24 requests can take them all and stall every port's misses, then its hits.
   * - The release of a held response port never waits for a command's acknowledge.
     - While a port is held with a full queue, every command waits for it, whatever the command's scope.

Every miss of a port that stays ready is answered within 1,152 cycles of its walk's last table read while another port is held, and hits keep their latency. The spare cells of the derivative are all still unused and in place: the change needed 305 new registers against 101 spare flops (``make ce-spare-estimate``), so it was made with new cells in free sites, and ``doc/compact_spare_cells.txt`` lists the spares of the ECO database as well. The scan chains take the new registers next to their nearest scan registers, 21,233 registers in 32 chains, and the chain list is written with the database (``reports/scan_chains.txt``).
