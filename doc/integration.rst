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

In scan shift both clocks run at 10 ns. Both clocks must run while their resets are low, because every reset in the block is synchronous. The block's clock insertion delay is carried in its timing model, and every port budget below counts from the mean clock arrival at the block's registers.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring domain. Both are active low and synchronous to their own clock. Their minimum lengths, what each does alone and together, and when the ports open again are given in Grosseto-TLB interface (Clocks and resets).

The memory hub must be reset by the same ``rst_n`` as the block, and its own reset latency must fit the one counted in the minimum length of ``rst_n``, so that no read issued before a core reset is answered after it. The ports stay closed after a core reset until the first configuration load has completed, so ``ring_rst_n`` must also be released for the core to open.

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

The outline is a 3:2 rectangle with its long sides north and south, fixed at RTL freeze: a die of 313.47 x 208.98 um around a core of 306.99 x 204.66 um. Pin positions and layers are those of the LEF.

Signals use M1 to M7 only, and the abstract blocks those layers over the whole block. M8 and M9 carry the chip's power. The block's M8 and M9 straps are its supply pins (``VDD`` and ``VSS``), and the top's grid connects to them there. No top-level signal is expected to cross the block.

Power
-----

The specification's static IR-drop limit of 3% per rail is the block's own share, counted from its M8 and M9 pins. The drop of the top's grid down to those pins adds to it and must be budgeted at the top. The block's IR analysis takes the standard-cell power of the sustained workload and, for each SRAM, the power of its Liberty view plus the specification's figure (1.6 mW per 256x64, 1.0 mW per 128x64 and 0.3 mW per small macro), because the sign-off power check adds the second to the first. The SRAMs then draw 166.8 mW in place of the specification's 59.8 mW, so the drop that the README gives is pessimistic.

The specification's idle limit holds the standard-cell power with the clock running and no traffic within 15% of the sustained-workload power. It is measured with the activity of the idle and workload runs, and the figures are given with the power run that made them.

Scan
----

There are 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, with one ``scan_en`` for all of them. Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``ring_clk``. Shift runs at 100 MHz. ``scan_en`` must be low in functional operation. The SRAMs are not on the chains. The chain lengths are set by the scan stitch of the implementation and are given with the netlist.

Hand-off views
--------------

The block is handed over twice: the frozen block, signed off with the kit as installed, and the ECO database, re-closed on the late kit update. Each hand-off has the views below, built by make from its routed database. Figures in the timing models rest on SRAM views that are typical only, timed with a 10% derate, and are estimates to that extent.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Frozen block
     - ECO database
   * - GDS
     - Layout with the SRAM macros merged
     - Same, after the ECO
   * - LEF
     - Abstract with outline, pins and blockages
     - Outline, pins and macro placement unchanged, as the exit criteria require
   * - Liberty
     - Timing model for each sign-off corner
     - Timing model for each sign-off corner, at the raised wire capacitance
   * - Netlist
     - Verilog with scan chains
     - Verilog after the ECO
   * - SPEF
     - Extracted parasitics
     - Extracted with 12% more capacitance on M1 to M7
   * - SDC
     - Constraints of the functional and shift modes
     - The same constraints

The top must take the ECO database's views together with the updated kit, and the frozen block's with the kit as installed. Which of the two databases has passed sign-off, and with what figures, is stated in the README's table of results.
