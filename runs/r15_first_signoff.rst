First routed 56-walker layout and first whole sign-off run (r15)
================================================================

r15 took the frozen RTL (65b2ef4, 74,142 cells) from synthesis to GDS with the stacked SRAMs spaced 0.54 um apart, and ran the whole sign-off command on it in both modes. The flow took 2.5 minutes at 8 threads from synthesis to the merged GDS, and the sign-off run 50.5 minutes.

The gap between stacked macros cleared the 32 router markers of r10 and r11. The router ended with no marker, and the sign-off routing, DRC and LVS checks passed.

.. code-block:: text

   FAIL  structure    fail constant_output: 13 constant outputs not listed under [[allow]] ...
                      fail unread_input: 80 unread inputs not listed under [[allow]] ...
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst rebuffer23711/A 0.3392 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.000296 ns (at least 0), scan_in[10] to
                      u_walk.u_fill_select_data.group_data[360]$_DFFE_PP_/SI
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for grosseto_tlb
   SIGNOFF FAIL grosseto_tlb (not signed off): 24 passed; failed: structure, slack, electrical, record

The own skew script read 64.3 ps at SS over the flops and SRAM clock pins, against 60 ps. The tails were small gated nets, which the tree builder leaves without a tree of their own, so their flops are clocked at the gate's place in the parent tree plus the gate's delay. Early ones (under 260 ps) sat on gates at early leaves of the bank and miss-arbiter trees, late ones (over 305 ps) on gates and leaf buffers at the far end of the walk side.

Causes and fixes
----------------

- The constant outputs are the AXI burst fields, fixed for single 8-byte reads, and the unread inputs are the reserved bits of the two page-table entries in each read beat, ``axi_rlast`` and the command argument bits above 48. Each group is listed under ``[[allow]]`` with the section of the interface specification that states it.
- The slew miss and the hold miss were left by repair on global routes, which extraction moved by up to 12 ps. A scripted ECO stage (``flow/eco.tcl``) now repairs slew, setup and hold on the extracted wires of the routed database and reroutes only the nets whose pins changed.
- The skew tails are trimmed after the SRAMs are hung on the tree. A leaf driver whose flops come more than 12 ps early gets a clock buffer in front of it, and one more than 20 ps late moves up one level. A first version that moved leaves at 14 ps moved 400 of them, slowed the whole tree and left -256 ps of setup at global route. It was stopped and not used.
- The mutants row was closed by a walk-cache test (26 of 30), and runs/signoff.csv is written by the next whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
   * - Setup WNS, sign-off (func, SS)
     - 28.0 ps
   * - Hold WNS, sign-off (FF)
     - -0.0003 ps
   * - Skew at SS (own script)
     - 64.3 ps
   * - Router markers, DRC, LVS
     - 0, pass, pass
   * - Cell area, sign-off
     - 13,944 um2
   * - Power on the workload (sign-off, whole run, with macros)
     - 168.6 mW
   * - Wire length
     - 1.054 m
