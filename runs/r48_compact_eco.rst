Compact derivative's ECO: held response port (r48 to r52)
========================================================

r48 is the making of the compact derivative's ECO database (``make ce-finish``) from the derivative's
final database of release 1.2 (r47, ``final.def`` md5 7a30b673...). r49 is the first whole sign-off
run on it (``signoff run signoff/grosseto_tlb_compact_eco.toml --record``), which failed, r50
is the database rebuilt after the two faults that r49 showed, and r51 is the database rebuilt with
clock branches for the new registers far from their gate's tree, which closed the own skew check.
r52 is a sign-off run under the release bars on that database, rebuilt from nothing.

The change and its review
-------------------------

The first proposal kept the released send register, added a park register for each port and masked
the PRT search by the ports with a response in flight. A fresh review found four serious faults
(design review R20 to R23): the bound did not hold because the table refills while a miss waits, a
search could end with entries left, a parked response of a command's scope could leave after the
acknowledge, and a low walker limit let a held port stall every port. The protocol model found the
third as well. The RTL that went into the patch answers in passes, ends a search only with the hold
and send registers empty, and marks every response on its way to a queue stale at a command's mark.
The first version of the patched RTL also failed eight runs in four states, because the round-robin
pointer had no reset; the pointer, the pass flag and the ``current`` flags now reset.

Spare estimate
--------------

::

   patch: 3015 cells, 185 registers changed; spares within 30 um of them
   function      needed  spares near  spares in all
   INV              904          110            202
   NAND2            320          109            202
   DFF              305           55            101
   OAI22            263            0              0
   AO22             233            0              0
   ...
   the patch does not fit the spare cells near its logic

So the ECO is all-layer, and no spare is used.

Patch, placement and routing
----------------------------

Of the 20,888 registers, 185 changed and 305 are new (4 parks of 48 bits, 112 ``current`` flags and
the pass flag). The generator copied 1,756 cells and 457 inverters, held 233 registers by muxes in
place of 31 clock gates that the layout lacks, and reused 496 nets of the layout. On the database:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Patch
     - 3,015 cells and 305 registers added, 4 registers renamed as synthesis names them, 302 gates and 13 clock buffers and gates without loads removed
   * - Clock
     - 355 registers on 111 new leaf buffers, 305 registers joined to the chains (21,179 in 32 chains)
   * - Placement
     - every base cell locked; new cells up to 29 um from their logic; 4,853 nets to route again
   * - Repair and routing
     - three rounds, 1,156 cells added and 515 new cells resized; no router marker in any round
   * - Against the derivative (``make ce-changes``)
     - 5,384 instances added, 319 removed, 0 resized, 0 moved

The flow's own figures at the end: setup +9.0 ps at SS and hold +9.2 ps at FF beyond the uncertainty.

Clock skew
----------

The derivative has 2.8 ps of skew room (57.2 ps at SS), and the new sinks were the hard part. Each
attempt below was judged by the own skew script on the extracted database, after the patch's
placement estimate had been read first (63.7 ps on the derivative itself by the same estimate).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Attempt
     - Skew at SS
     - Cause of the latest sink
   * - New fine clock gates for new enables, registers on the nearest leaf (placement estimate)
     - 214.1 ps
     - a new gate, its leaf buffer and 48 flops spread by legal placement
   * - Enables without a gate held by muxes; new leaf buffers at their registers' middle
     - 68.3 ps
     - a parent net that took several new buffers
   * - New leaf buffers beside a twin on a net of buffers only, target a sixth of the arrival range up
     - 59.7 ps
     - the walk cache's base register, 3.3 ps later than before; 183 base cells moved up to 7 sites
   * - The same with every base cell locked
     - 72.8 ps
     - park registers placed farther from their twins
   * - Late new leaves upsized, in three rounds
     - 72.8 ps
     - the larger input load on a parent net of 30 loads
   * - Late new leaves moved one level up the tree
     - 368.8 ps base latest
     - twelve new buffers on the root gate's trunk
   * - Late new leaves moved to the earliest twin within 30 um (r49)
     - 66.4 ps
     - ``park_ppn[54]`` at 339.7 ps against the derivative's latest 329.9 ps, with 152 ps of clock slew at its pin
   * - The same with moves kept under their own gate (r50 candidate)
     - 70.1 ps
     - ``park_ppn[46]`` at 343.7 ps; clock slew still 152 ps
   * - New leaf buffers among their registers, moves within 15 um (r50)
     - 119.6 ps
     - ``park_ppn[46]`` at 392.9 ps behind a long wire from its twin's net; clock slew 40 ps at most
   * - r50, with each late leaf far from its input's driver moved to a new BUFx16f beside that driver,
       on the driver's input, and lifted a level where still late
     - 82.3 ps
     - ``park_ppn[46]`` at 355.6 ps: 218 um of wire behind the BUFx16f still took 77 ps, and the lifts
       put long stubs on trunk nets
   * - r50, with those leaves on chains of BUFx12f from their gate's output, one chain input each on
       the gate, depth raised one buffer a round while a chain came early
     - 77.8 ps
     - a base register, ``search_walker[5]``, at 339.1 ps: five chain inputs on the gate output slowed
       the gate's whole tree (8.7 ps at its first buffer), and the chains ended early at 261.3 ps
   * - Chains from one small root buffer a gate, depth set from each chain's measured delay a buffer
       (r51, kept)
     - 58.3 ps
     - the walk cache's base register ``probe_ppn[2]`` at 331.6 ps against the derivative's 329.9 ps;
       the 355 registers on new leaves from 286.3 to 326.4 ps
   * - The same for every far leaf, late or not
     - 58.3 ps
     - the same register; not kept: one chain end drove 31 leaves, leaf inputs saw up to 97 ps of
       slew, and setup fell to +9.4 ps

The layout of r49 had 66.4 ps at SS (273.3 to 339.7 ps) against 60 ps. Its new leaf buffers stood
beside their twins, far from some of their registers, and broke the sign-off limit of 60 ps of clock
slew at 34 pins. The kept layout (r50) puts each new buffer among its registers, which holds clock
slew to 40 ps, at the price of 119.6 ps of skew (273.3 to 392.9 ps). A sign-off check outranks an own
check, so r50 keeps the slew and leaves the skew open. The cause
is common to every attempt: the new registers sit where free sites were left, up to 29 um from the
leaves that suit them, and each new leaf buffer loads a parent net that the derivative's balance had
already set. The miss stood in ``signoff/pending`` as ``compact_eco_skew`` with its figure until r51.

The diagnosis for r51 listed every new leaf buffer with the arrival at its input, its twin's and the
distance to the driver of its input net (the list is not kept). Of the 108 new leaves, 31 came after
the derivative's latest register, and all but one of them sat 20 to 218 um from that driver: the
new registers of the response gate's parks lie at the north-east, 100 um and more beyond that gate's
tree, and the long wire hung on a BUFx6f or BUFx12f leaf of the base tree with up to 23 other loads.
A stronger driver at the wire's start was not enough (the first r51 attempt in the table): ASAP7's
clock layers are resistive enough that 218 um cost 77 ps behind a BUFx16f. The kept layout gives
such leaves a branch of their own, as a clock tree builder would: one BUFx4 beside the gate (0.53 fF
more on the gate's output, the only load the branch adds to the base tree), and from it, for each
group of late far leaves within 30 um, a chain of BUFx4 ending in a BUFx12f, spaced evenly from the
gate to the leaves. A chain starts as deep as the base tree above its leaves' old input net, and in
each later round takes the depth that its measured delay a buffer gives for its leaves' registers to
arrive in the middle of the base range. The response gate got five chains of four and five buffers
(22 cells with the root) in two rounds. The leaves that the chains took off the base nets also made
the derivative's latest leaves 10 ps earlier (367.0 to 357.0 ps, latest arrivals).

r49: the first whole sign-off run
---------------------------------

The run took 33.3 minutes, and its process tree held up to 28.5 GiB. It passed 24 checks and failed
five:

::

   FAIL  frozen       5 of 6 items passed
         fail placement: 40 changes: load_slew21615 (removed), rebuffer10254 (removed), ... and 35 more
   FAIL  equiv        5 of 6 items passed
         fail registers: 78 of 21203 registers' next states differ from the synthesised netlist: ...
   FAIL  gatesim      20 of 24 items passed
         fail final/test=backpressure,seed=9,held_port_rules: ... ERROR edge 4245: port 2 response to rid 295,
              which has no request in flight
   FAIL  rtl          5 of 6 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 157.51 ps (at most 60), u_walk.u_walk_rsp.park_ppn[54]$_DFFE_PP_/CLK; 34 of 21193 pins over
   PASS  slack        36 of 36 items passed    (setup +22.3 ps, hold +9.0 ps)

Lock, design, bench (the twelve runs), coverage, mutants, crossings, structure, placement, grid,
routing, macros, power (190.1 mW), IR, DRC, LVS, parasitics, electrical, corners, SDC, exceptions and
goals passed. The own equivalence check gave ``the designs differ at rsp1_perm[0] in frame 1080``.

Two faults of the ECO scripts lay behind equiv, rtl and gatesim, both found by a proof of single
registers' next states (their cones written as Verilog and compared by a SAT miter). The post-route
move of late leaves had put two new leaf buffers under a fine clock gate of another enable, so twelve
park registers took that gate's enable. And the patch generator had let a layout net stand for a new
one when its cone was wider, so a reset net ORed with a rare wide term (22 leaves, equal to the plain
reset on every simulated vector) fed the new ``current``, ``search_walker`` and command registers. A
moved leaf now stays under its own gate, and a reused net must have the same support. The frozen
check's 40 changes were repair buffers and remapped gates of the derivative that the change left
without loads, which the frozen table now excepts with that reason. The clock slew comes from new leaf
buffers moved to twins up to 30 um away.

r50: the rebuilt database
-------------------------

With the two faults fixed, the moved leaves kept under their own gate, the new leaf buffers among
their registers, and one more repair round after the clock moves (they had left hold at -19.3 ps at
FF), the single-register proofs and the simulation of all 21,203 registers' next states found no
difference from the patched synthesis, and no cell of the derivative moved. The own equivalence check
proved the final netlist equal to the patched RTL in 27 s, where r49's had run into the difference at
``rsp1_perm[0]``.

The whole sign-off run on it (r50, ``--record``) gave SIGNOFF PASS with 29 checks in 27.2 minutes, at
28.6 GiB of peak memory, with its longest session (the constraint audit) at 20.4 of 180 minutes:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed    (setup +27.9 ps, hold +9.0 ps)
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS grosseto_tlb_compact_eco: 29 passed

Its held-port figures: the slowest miss of a ready port 336 cycles after its last table read against
1,152, over 1,566 timed misses, with hits at 6 cycles and one a cycle a port while port 1 answered
nothing for 10,500 cycles. The own checks (``make ce-checks``) passed except skew: equivalence (27 s),
scan shift over the 32 chains, the four-state reset check, SLVT 14.0% of 102,930 cells, idle power
3.5%, no banned cell, the 101 spare groups untouched (0.98% of the standard cells now), and 5,921
instances added, 344 removed, none resized or moved. Skew is 119.6 ps at SS and stands in
``signoff/pending``. The views pass their check (``make ce-views``: LEF, Liberty at SS, TT and FF with minimum periods of 854.7, 646.9 and 568.1 ps, both SDC files), and the timing simulation of the routed netlist has not been run.
The checks' lines are in ``runs/signoff_r50.txt``, and the routed layout is ``runs/final_compact_eco.png``.

r51: clock branches
-------------------

The database was rebuilt from r50's patched placement with the clock branches of the skew table's
kept row (``eco/compact/route.tcl``, be54265); the patch stage did not change. The routing stage took
163 s: after the three repair rounds, 31 new leaves came after the derivative's latest register,
30 of them far from their input's driver; five chains were built in the first round and two of them
changed depth in the second (one from four to five buffers, one taking two more leaves), and one more
repair round fixed the hold that the earlier clocks had left (-3.2 ps at FF). The flow's figures at
the end: setup +15.1 ps at SS and hold +9.2 ps at FF beyond the uncertainty.

The whole sign-off run on it (r51, ``--record``) gave SIGNOFF PASS with 29 checks in 29.3 minutes, at
30.4 GiB of peak memory, with its longest session (the constraint audit) at 23.0 of 180 minutes:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 344 changes
   PASS  clocks       16 of 16 items passed     (clock slew at TT 44.5 ps at most, against 60)
   PASS  slack        36 of 36 items passed     (setup +27.6 ps, hold +9.0 ps)
   PASS  ir           2 of 2 items passed       (1.85% on VDD, 1.72% on VSS)
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS grosseto_tlb_compact_eco: 29 passed

The held-port figures are r50's: the slowest miss of a ready port 336 cycles after its last table read
against 1,152, over 1,566 timed misses. Every own check (``make ce-checks``) passed: equivalence (40 s),
scan shift over the 32 chains, the four-state reset check, skew 58.3 ps at SS and 45.7 ps at FF, SLVT
14.0%, idle power 3.5%, no banned cell, the 101 spare groups untouched, and 6,046 instances added, 344
removed, none resized or moved. ``compact_eco_skew`` left ``signoff/pending``, which is empty again.
The views pass their check with r50's minimum periods (854.7, 646.9 and 568.1 ps at SS, TT and FF).

The timing simulation of the routed netlist (``make ce-gls``) passed all 26 runs at SS and FF, the
twelve bench runs with the ECO's flags and the scan shift, with timing-check violations only on
synchroniser first stages and, in the scan shift, before the first clock edge. Its first try passed
the 24 bench runs and failed the scan shift at both corners, because the target handed the derivative's
chain list to the shift bench, which then found four renamed registers missing and 327 new ones on no
chain; the target now hands over the ECO's own list.

Left open on this database: 1.7 ps of skew room at SS (the derivative's own latest register, in the
walk cache gate's tree, is 1.7 ps later than in the derivative; the input of that tree's first buffer
is 1.2 ps later, behind the gate's long output net, which was not traced further); the
inputs of new leaf buffers that stay on base nets far from their drivers see up to 104.9 ps of clock
slew at TT (37 of 108 over 60 ps), within the Liberty limits and the electrical check; the derivative's
own tree has the same at its buffer inputs (113.2 ps at worst, 22 of 1,506 over 60 ps), and the
sign-off's 60 ps at register pins holds (44.5 ps); and release 1.3 has not been run.

r52: the release bars on a rebuilt database
-------------------------------------------

To see whether a release can rebuild it, the ECO database was removed and made again with
``make ce-finish`` from the patched sources on (3.6 minutes): synthesis, the patch generator, the
patch, routing and the finish gave the same ``final.def`` (md5 6f4655d6bc2d...) and ``final.v`` as
r51's. A whole sign-off run under the release bars on it (``signoff run ... --release --out``, r52,
at 00f4994) gave SIGNOFF PASS with 30 checks, the record check matching all 56 figures of r51, in 24.0
minutes at 31.7 GiB of peak memory, the most of any run so far. It is a trial, not release 1.3,
which makes all five databases from a clean checkout.

The checks' lines are in ``runs/signoff_r51.txt``, and the routed layout is ``runs/final_compact_eco.png``.
