Compact derivative sign-off and clock skew (r41, r42)
=====================================================

r41 is the first whole sign-off run on the derivative, on r40's database
(``signoff run signoff/grosseto_tlb_compact.toml --record``). It failed two checks of 29, and the own
skew check failed on the same database:

::

   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (18): hold42134, hold42272 and 16 more
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.055563 ns (at most 0.04345), u_lookup.g_bank[7].u_bank.access_vmid_q[3]$_DFFE_PP_/CLK at 0.3236, mean 0.268
   SIGNOFF FAIL grosseto_tlb_compact (not signed off): 27 passed; failed: placement, clocks

   clock skew at ss: 192.9 ps over 20768 sinks (42 SRAM clock pins), mean latency 267.4 ps
     latest   437.8 ps at u_walk.u_walk_cache.scope_vpn[34]$_DFFE_PP_/CLK
   FAIL  clock skew 192.9 ps is over 60 ps

Everything else passed: setup +42.5 ps, hold +5.7 ps, IR drop, DRC, LVS, routing, equivalence,
crossings, the frozen check against the release's ports and pin order, power 191.2 mW. Of the own
checks, floorplan and scan, equivalence, scan shift, the reset check, SLVT share (10.6%), idle power
(3.7%), banned cells (0) and spare cells (1.02%) passed. The run took 31 minutes and its process tree
held up to 28.0 GB (resident set, summed).

Placement
---------

The port groups now hold their flops through placement, but the post-route repair put 18 hold
buffers between those flops, inside the regions and in no group. Fix: the port groups end once global
placement has placed their flops (``unit_groups_end_at_placement``), and later buffers go where they
are needed. The port logic stays in the strip, and setup rose to +47.1 ps.

Clock skew
----------

The skew was read branch by branch (each root gate's sinks, mean of early and late arrival at SS).
After the placement fix every branch lay between 256 and 312 ps except the walk cache's (133 sinks,
mean 304 ps, up to 346 ps). Its tree ran from a root gate at the north centre to sinks in the west
wing's two outer channels (x = 25 to 71 um) and in both walk cache columns (x = 94 and 177 um), on a
leaf net 150 um wide: the command engine had followed its pins on the west edge into the west wing's
outer channel, and the walk cache's scope registers had followed the command engine. Extraction also
put more wire on the tree than placement had estimated: 208 clock buffers drove more than 50 ps of
slew, against 66 on the speed grade.

Each attempt below was run from the floorplan or the tree through the post-route stage in a scratch
folder and measured by the own skew check.

.. list-table::
   :header-rows: 1

   * - attempt
     - skew SS
     - setup, hold
     - result
   * - port groups end at placement
     - 90.1 ps
     - +47.1, +10.2 ps
     - kept
   * - clock buffers over 50 ps of slew resized before the leaf balance
     - 91.7 ps
     - +47.8, +10.2 ps
     - kept (91 and 22 buffers in the two rounds); the walk cache branch was still 30 ps late
   * - command engine held beside the side pins in the spine until placement
     - 63.1 ps
     - +34.8, +9.4 ps
     - kept: the walk cache branch is now compact at the foot of the spine, mean 318 ps against 289 ps
   * - repeaters on clock wires over 60 um (``repair_clock_nets``)
     - 309.8 ps
     - +24.5, +9.5 ps
     - dropped: 166 buffers on 83 trunks, and the leaf balance then touched 5,600 nets
   * - early limit 8 ps in place of 12 ps
     - 66.3 ps
     - +24.2, +9.4 ps
     - dropped: one BUFx4 in front of an ICGx8DC fine gate added 53.7 ps, not the 20 ps assumed, and put a crossbar leaf last
   * - window of 50 ps below the latest leaf, each round
     - 61.1 ps
     - +31.5, +8.7 ps
     - dropped: round 2 took a leaf that round 1 had delayed as its new edge and delayed 1,597 leaves
   * - window of 50 ps below the first round's latest leaf, early limit 6 ps
     - 57.2 ps
     - +31.4, +9.4 ps
     - kept: 17 and 1 balance buffers

The walk cache branch stays about 30 ps after the mean, because its sinks stand 140 um from the root
gates, so the leaf balance of the derivative holds every leaf within 50 ps of the latest leaf of the
first round, rather than within 12 ps of the mean. The release and the speed grade keep the old rule
(the settings default to it), and their flows rebuild their released databases byte for byte (the
frozen block, the ECO and the speed grade, each rebuilt in a scratch folder and compared with
release 1.1's final DEF).

r42
---

r42 is the whole sign-off run on the database of the last attempt, rebuilt in ``build/flow_compact``
(``make cp-finish``, 8 threads). Own checks on it: skew 57.2 ps at SS and 44.8 ps at FF, SLVT 12.5%,
equivalence, scan shift, the reset check and floorplan and scan pass.

::

   SIGNOFF PASS grosseto_tlb_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack: setup/func/SS: 0.039272 ns (at least 0), rsp0_ready to u_lookup.g_port[0].u_rsp_port.held_q[2]$_DFF_P_/D
   slack: hold/func/FF: 0.009457 ns (at least 0), ring_in_data[10] to u_ring_stop.in_data[10]$_DFF_P_/D
   ir: drop/VDD: 1.8521 % (at most 3), 13 mV at u_walk.u_vmid_table.u_attr.u_macro (194.293, 96.144)
   clocks: port_skew/func/SS/clk: 0.024928 ns (at most 0.04345), 0 of 1040 port registers over
   frozen: ports: 0 changes
   frozen: pin_order: 0 changes

.. list-table::
   :header-rows: 1

   * - figure
     - r41 (r40's database)
     - r42
   * - setup at SS, hold at FF
     - +42.5 ps, +5.7 ps
     - +39.3 ps, +9.5 ps
   * - port skew at SS (limit 43.5 ps)
     - 55.6 ps
     - 24.9 ps
   * - own skew at SS and FF (limit 60 ps)
     - 192.9 ps, not run
     - 57.2 ps, 44.8 ps
   * - IR drop VDD, VSS (limit 3%)
     - pass
     - 1.85%, 1.72%
   * - power over the workload window
     - 191.2 mW
     - 192.6 mW
   * - utilization (sign-off), SLVT share
     - 10.6% SLVT
     - 74.2%, 12.5% SLVT
   * - idle power, spare cells, banned instances
     - 3.7%, 1.02%, 0
     - 3.8% (1.008 against 26.217 mW), 1.04% of 97,311 cells, 0

r42 gave SIGNOFF PASS with 29 checks and recorded its 34 figures in ``runs/signoff.csv``. Every own
check passed on its database (``make cp-checks``): floorplan and scan at 72% starting utilization,
equivalence, scan shift through the 32 chains, the four-state reset check, skew, SLVT share, idle
power, banned cells and spare cells. The spare check's self-test fails on a spare input taken off its
tie and on a spare output joined to a net (``make cp-spare-cells-selftest``). The run took 31.3
minutes beside the own checks and its process tree held up to 27.4 GB (proportional set size), so
two whole runs do not fit side by side in this machine's 47 GB; ``make signoff`` runs them one at a
time. Its longest tool session, the constraint audit of the functional mode at SS, took 25.0 of its
180 minutes (14%, ``scripts/signoff_times.py``). The smallest margins are the skew (2.8 ps of room at SS) and hold (+9.5 ps at FF). The
excerpt of the report is ``runs/signoff_r42.txt``.

r43: the views of r42's database pass their check (``make cp-views``), and the timing simulation
of its routed netlist passes 26 of 26 runs at SS and FF (``make cp-gls``). Its first attempt passed
the 13 runs at SS and stopped every run at FF on the simulation wrapper's own check that the bench's
clock edge comes one insertion delay after the copy of the clock:

::

   ERROR gls wrapper: bench edge of clk at 0.4350 ns, the copy's last edge at 0.2610 ns

The FF insertion delay is 174.5 ps, and the copy's first edge, 0.435 - 0.1745 ns, falls half a step
off the 1 ps grid of the simulation, so the check read exactly its tolerance of 0.5 ps. The check now
allows one step of 1 ps.

Not run: a ``make release`` with four configurations.
