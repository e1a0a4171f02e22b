Clock tree, routing and final views (r10, r11)
==============================================

r10 took the r04 placement through the clock tree, global and detailed routing, fill and the GDS merge. r11 repeated it from the placement that loads both corners in the back-end stages (r09 and its fix), with the stage scripts as committed. Each stage ran at 6 threads. Timing is at SS with 5% derates for setup and at SS and FF for hold, in the functional mode, from estimates after the tree, from global routes after routing, and from extracted parasitics at the end. Skew is the spread of the mean of early and late arrival over the flops and the 42 SRAM clock pins of ``clk``, from the extracted parasitics (``make skew``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r10 first tree
     - r10
     - r11
   * - Setup WNS after the tree
     - -13.8 ps
     - -33.2 ps
     - -43.1 ps
   * - Setup WNS on global routes
     - not run
     - 27.8 ps
     - 20.9 ps
   * - Setup WNS, extracted, SS
     - not run
     - 22.8 ps
     - 16.6 ps
   * - Hold WNS, extracted (FF)
     - not run
     - 5.8 ps
     - 4.0 ps
   * - Global route overflow
     - not run
     - 0
     - 0
   * - Router DRC markers
     - not run
     - 32
     - 32
   * - Skew at SS / FF
     - 240 / 168 ps
     - 68.5 / 45.9 ps
     - 54.2 / 43.3 ps
   * - Clock buffers, repair buffers
     - 726, 8,944
     - 726, 13,099
     - 666, 12,333
   * - SLVT share
     - not run
     - 15.4%
     - 7.4%
   * - Run time, tree / route / finish
     - 35 s / - / -
     - 40 / 40 / 20 s
     - 39 / 39 / 19 s

Clock tree
----------

The first tree left the SRAM clock pins on the leaf nearest each macro, so the four SRAMs of a bank shared one BUFx4 with 100 fF of pin load. Their clock reached them at 533 ps against 247 to 281 ps at the flops, and hold repair inserted 4,193 buffers, most of them on the SRAM write data. Each SRAM now has a BUFx12f of its own, fed from the net of its branch whose arrival plus the buffer comes nearest the registers' mean arrival, and an SRAM still more than 25 ps late after that is moved one level up. One version fed an SRAM buffer from another SRAM buffer's net, which put bank 5 way 3 at 347 ps. The branch walk now skips these buffers.

A tighter ``-max_skew`` of 25 ps raised the mean latency from 254 to 340 ps and left the flop spread at 62 ps, so the tree keeps 40 ps. The tree builder's own repair after the SRAMs were hung on gave no gain (62.7 ps) and is not used. The flops alone spread over 50 to 55 ps at SS in every run, so the SRAMs have about 5 ps of room. In r10 the feed chosen for bank 3 way 3 from placement estimates came out 42 ps early after extraction, which gave 68.5 ps. In r11 every SRAM fell inside the flop spread.

Setup repair runs with ``scan_en`` held at 0, because with the enable free its paths to the root clock gates are timed at the functional period, which held the first repair at -45.8 ps on ``u_walk.g_group[2].u_group_gate.u_icg/SE``. Shift runs at 10 ns. Hold is repaired with the enable free and then held at 0. The tree cells and clock gates are set dont_touch during repair. The global-route repair keeps a setup margin of 15 ps, because r10 without it lost up to 13 ps from global routes to extraction (-9.2 ps at the end in one run).

Worst paths
-----------

r10 ended on ``rsp2_ready`` to ``u_lookup.g_port[2].u_rsp_port.remaining_q[2]`` (22.8 ps). The ready input passes two full adders of the credit count, and the reference register of the port budget is clocked 39 ps after the capturing flop. r11 ended on ``u_walk.g_walker[39].u_walker.active`` to ``u_walk.walkers_active[3]`` (16.6 ps), the population count of active walkers that r09 also names. Hold ends on scan shift hops (``u_walk.g_walker[32].u_walker.vpn[12]/SI``, 4.0 ps at FF).

Failures and open items
-----------------------

- 32 router markers, all M4 metal spacing, one at the foot of every SRAM that stands on another (24 in the wings, 8 in the walk cache and VMID column). The upper macro's ``rd_out[0]`` pin lies 48 nm above its edge, and the lower macro's M4 obstruction ends at that edge, so any wire on the pin is too close. The floorplan stacks the macros with no gap. ``routing`` at sign-off will fail until the stacked macros are spaced apart.
- The idle power figure was not measured. The testbench does not yet dump activity from the final netlist. A synthetic SAIF made from the netlist was read with 0.2% of the pins annotated, and the script stopped on its coverage check, so the comparison did not run.
- Banned cells, run against the ECO list drawn from the libraries (every xp33 drive and every AOI or OAI with six or more inputs, 93 cells in three thresholds): 26,963 instances in r10. This is the frozen design, and the figure is the ECO's starting point.
- Sign-off was not run on these layouts.
