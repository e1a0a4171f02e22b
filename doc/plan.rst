Grosseto-TLB plan
=================

Grosseto-TLB is the GPU's shared second-level TLB and page-table walker. Four request ports reach eight banks through a crossbar, and each bank holds 1,024 entries in four ways of one 256x64 SRAM each. A miss joins a walk already running for its page or allocates one of ``WALKERS`` walkers, which read the page tables over an AXI4 read master. Walk results fill the banks and answer every joined request. A command port invalidates entries or rebinds a VMID, and a 16-bit register ring on its own clock carries configuration and status. The block is one flat level on ASAP7 at 1.15 GHz, with about 85,000 standard cells by the first estimate and 42 SRAM macros, and it is closed a second time by ECO on the late kit update.

Everything seen at the ports and registers, including the ordering guarantees and the outcome wherever requests meet, is given in Grosseto-TLB interface. This manual gives the micro-architecture, the floorplan and clocking, and the derivation of the sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Module
     - Instance
     - Function
   * - ``tlb_req_port`` (x4)
     - ``u_lookup.g_port[p].u_req_port``
     - Two-entry skid at the pins. ``reqP_ready`` is a register output.
   * - ``tlb_xbar``
     - ``u_lookup.u_xbar``
     - Grants each bank one operation a cycle: a lookup from one of the four ports, a fill or a sweep step. Holds the response and miss credits.
   * - ``tlb_bank`` (x8)
     - ``u_lookup.g_bank[b].u_bank``
     - Reads four ways of one set, compares tags and registers a hit, a miss or a sweep result.
   * - ``tlb_miss_arb``
     - ``u_lookup.u_miss_arb``
     - Six-entry miss queue per bank, round robin onto the one miss channel.
   * - ``tlb_rsp_port`` (x4)
     - ``u_lookup.g_port[p].u_rsp_port``
     - Eight-entry response queue, written by bank hits and by walk responses.
   * - ``tlb_merge``
     - ``u_walk.u_merge``
     - Compares the miss with every walker in one cycle, then joins it or allocates a walker.
   * - ``tlb_prt``
     - ``u_walk.u_prt``
     - Pending request table of 2 x ``WALKERS`` entries (walker, port, requester ID, type).
   * - ``tlb_walker``
     - ``u_walk.g_walker[i].u_walker``
     - State of one walk.
   * - ``tlb_walk_engine``
     - ``u_walk.u_walk_engine``
     - Starts walks (VMID table read and walk-cache probes) and decodes returned entries.
   * - ``tlb_walk_cache``
     - ``u_walk.u_walk_cache``
     - Two banks, 4 ways by 128 sets of next-table pointers, in eight 128x64 SRAMs.
   * - ``tlb_vmid_table``
     - ``u_walk.u_vmid_table``
     - Base (64x28) and attributes (64x21) per VMID.
   * - ``tlb_axi_master``
     - ``u_walk.u_axi_master``
     - Issues one-beat reads round robin over walkers, ``axi_arid`` equal to the walker index.
   * - ``tlb_cmd``
     - ``u_walk.u_cmd``
     - Runs one command at a time in the order given under Command ordering.
   * - ``tlb_ring_stop``, ``tlb_cfg_regs``
     - ``u_ring_stop``, ``u_cfg_regs``
     - Ring node, configuration registers, holding registers and snapshot receiver, on ``ring_clk``.
   * - ``tlb_core_cfg``
     - ``u_core_cfg``
     - Core copy of the configuration, reload request, counters and snapshot sender.
   * - ``tlb_reset_sync`` (x2)
     - ``u_core_reset``, ``u_ring_reset``
     - Two-flop synchroniser and two distribution stages for ``rst_n`` and ``ring_rst_n``.

The SRAMs, clock gates and synchronisers are used only through the wrappers ``tlb_sram_256x64``, ``tlb_sram_128x64``, ``tlb_sram_64x28``, ``tlb_sram_64x21``, ``tlb_clock_gate`` and ``tlb_sync``. The macro inside each SRAM wrapper is ``u_macro``. ``WALKERS`` is set in package ``tlb_pkg``. It was planned at 48 and may lie between 16 and 56. The first synthesis gave 66,489 cells at 48 and about 670 cells for each further walker (71,866 at 56), so no setting in the range reaches 85,000 cells, and ``WALKERS`` is 56, the nearest. The counts are recorded with runs r01, r08 and r12 to r14 of the implementation record.

Hit pipeline
------------

Edges are counted from the clock edge at which the request port accepts the request (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Placed in
   * - 0
     - Request skid entry
     - Port strip, at the port's pins
   * - 1
     - Crossbar grant register (port, set, tag, credits taken)
     - Port strip, north centre
   * - 2
     - Bank input register (address, operation, port)
     - Channel of the granted bank
   * - 3
     - SRAM samples the address, four ways in parallel
     - Bank macros
   * - 4
     - Compare result (hit, way, entry or miss)
     - Channel of the bank
   * - 5
     - Response crossbar register
     - Port strip, beside the response queue
   * - 6
     - Response queue output register, driving ``rspP_*``
     - Port strip, at the port's pins

``rspP_valid`` is therefore first high in the cycle after edge 6, the seventh cycle after the cycle of acceptance, which is the hit latency given in Grosseto-TLB interface (Response ports).

The crossbar grants a lookup to port p only when the port's response credits allow it (see Walk responses and response credits) and bank b holds a free miss credit, so a granted lookup never stalls in the bank. Each bank grants round robin over the ports whose head request maps to it. A request port offers only its oldest request, so hits on one port leave in acceptance order.

The entry is 64 bits: valid (1), VMID (6), tag VPN[35:11] (25), size (2), PPN (28) and permissions (2). The bank is selected by VPN[2:0] and the set by VPN[10:3], so the tag starts at bit 11. The compare stage takes the lowest-numbered way whose valid, VMID and tag match, selected by a one-hot priority mux, never by an AND-OR of every matching way. It also checks the access type against the permissions and forms the status. A lookup that hits gives back its miss credit at edge 4, and a lookup that misses gives back its response credit at edge 4. A miss carries the way that its fill will use: the first way that was invalid when the set was read, else the bank's round-robin way.

Miss and walk path
------------------

Miss queues. A miss enters its bank's six-entry queue in the cycle after the compare. ``tlb_miss_arb`` picks one bank a cycle round robin and offers its oldest miss on the miss channel. A bank's miss credit returns when the merge takes its miss.

Merge. The miss channel enters a skid register, so ``miss_ready`` comes from a register, and then the merge register at the centroid of the walker array. Beside each group of eight walkers a copy of the VMID, VPN and fill way is loaded in the same cycle, which keeps the broadcast to one group's load. In one cycle the merge compares the miss with every walker that is active, not stale and not ended in a fault, and then either joins the matching walker or allocates the lowest-numbered free walker below the configured walker limit. The lowest free walker is found within each group of eight and then across the groups, from registers only, and the limit is applied from a register of allowed walkers loaded from the configuration. Walker registers are written at the end of the merge cycle, so the next miss sees them without a bypass. The merge stalls when the PRT has no space, or when the miss matches no walker and none may be allocated (no free walker below the limit, or the walk engine's setup queue full). A join is taken in the mark cycle of a command like in any other, because the walker it joins answers the joined request before the acknowledge.

A walker whose work is done is freed at the end of a cycle in which the merge does not match it. A match in that cycle is a join, and the walker stays to answer it. The decision uses only the walker's own match line, so it adds no path through the merge's select logic.

PRT. Every walker holds at least the entry of the request that allocated it, and the second half of the table serves joins. The merge result is held for one cycle in the PRT's insert register (the PRT load cycle) and written into the lowest free entry in the next cycle, so the merge compare does not fan out to every entry. One entry stays reserved for the held insert, so the merge sees space when a free entry remains besides the one that the held insert will take. A full table stalls the merge, which costs throughput but cannot deadlock because walks finish without the merge. Entries are answered as described under Walk responses and response credits.

Walker. A walker holds VMID, VPN, level, table PPN (the leaf PPN at the end), size, permissions, status, a stale bit, a fault bit, the fill way taken from the allocating miss, the count of unanswered PRT entries and its phase. It is allocated by the merge, and it is freed when its fill has been granted a slot or dropped and every PRT entry naming it has been answered. Until then a miss on its page may join it, unless it is stale or its walk has ended in a fault. A fill counts as written when its slot is granted, because every later lookup of that set is granted after it and reads the new entry.

Walk engine. The engine has a start pipe and a return pipe. An allocation pushes the walker into a four-entry setup queue. The start pipe takes one walker a cycle from the queue: in its first stage it reads the VMID table (base and attributes together) and probes the walk cache for the level-3 pointer, and in its second stage it decides. A miss at level 3 or 2 re-enters the first stage with the next probe ahead of the queue, so probes run level 3, then level 2, then level 1 (levels 3 and 2 only, for a three-level VMID), and stop at the first hit. A VMID that is not valid, or a three-level VMID with VPN[35:27] not zero, ends the walk at once with a translation fault. The setup register then writes the walker's level, table PPN and AXI attributes, and the walker waits for the AXI master with the address of its next entry.

The return pipe takes every R beat. ``axi_rready`` is high whenever the ports are open, so it never stalls. The walker's fields are selected through a group select, within its group of eight in one cycle and across the groups in the next, because a select over every walker fans the beat ID out to the whole array. The walker waits throughout, so its fields hold. The two pipes never hold the same walker.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Return pipe register
   * - 0
     - R beat at the south pins (valid, ID, response, data), at the R handshake
   * - 1
     - Entry register (walker, response, both 64-bit halves, flags and PPN only) and the walker's fields selected within its group
   * - 2
     - Step register (end, status, PPN, size, permissions): fields selected across the groups, the half chosen by the level's low index bit (address bit 3), the entry decoded. Walk-cache fill register.
   * - 3
     - Walker state (another read, a leaf or a fault), and the walk-cache fill written to its SRAM

Walk cache. Each bank is four 128x64 SRAMs. An entry holds valid, VMID, level, tag and the next table's PPN. The bank is the lowest bit of the level's own tag (VPN[35:9] for a level-3 pointer, VPN[35:18] for level 2, VPN[35:27] for level 1) and the set the next seven bits, with the VMID XORed into the low six, so every level uses both banks. A fill writes the way named by a round-robin counter of its bank. Probes, fills and sweep steps share each bank's single port. A sweep reads, compares and clears one set in three cycles, 384 cycles for both banks together, and holds both ports throughout. A fill is written in the cycle after the decode that produced it and takes precedence over a probe of the same bank. Such a probe, and any probe during a sweep or the clear after reset, is answered as a miss, and the walk goes on to the next level or to the table. The fill register is loaded only for a walker that is not stale and only outside a command's window (from acceptance to the end of the sweeps), and it is dropped if the window is open when it would be written, so no pointer read before a command is written behind its sweep. When the walk cache is turned off by configuration, nothing is probed or filled.

VMID table. Base and attributes are read together by the start pipe and written by REBIND in the cycle after acceptance. The write wins over a read in the same cycle, and the read is repeated in the next cycle.

AXI master. Walkers waiting to read are served round robin. The read address passes four registers: the pick (walker index and one-hot grant), the group select within the walker's group of eight, the address register with the selection across the groups, and the pin register, which only copies it, because the select and the wire to the south edge do not fit in one cycle. The pin register is on the ungated clock and loads only while ``axi_arvalid`` is low, so ``axi_arready`` only clears it and one AR leaves at most every two cycles. ``axi_arvalid`` is forced low by the internal reset, so it falls in the first cycle of that reset. R beats are matched to walkers by ``axi_rid`` and may return in any order, because each walker has at most one read outstanding.

Fill path and slot arbitration
------------------------------

A walk that ends with a valid leaf raises a fill request with the PPN of its own 4 KB page, the size, the permissions and the fill way. Fill requests pass three registers on their way to the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Content
   * - Fill pick
     - One-hot grant of the next walker with a fill request in round robin, from the walker picked last
   * - Fill group select
     - The walker's fill fields selected within its group of eight
   * - Fill holding register (``fill_held``)
     - Fields selected across the groups, the owning walker and its own copy of the walker's stale bit

Each register loads when the one after it is empty or gives up its fill. The holding register claims the slot of bank ``fill_vpn[2:0]`` from the register alone, so the stale check stays off the lookup arbitration and the payload select. The fill is written when ``fill_valid`` is high and the bank has no sweep slot in that cycle. ``fill_valid`` is low while the stale copy is set and in the mark cycle of a command. A stale fill is dropped in the cycle it is seen, and its slot stays idle. The stale copy is loaded with the walker's stale bit and set by every mark in its scope, and the holding register is not loaded in the mark cycle, so the copy has taken the mark before the next grant. A fill counts as written when it is granted, and its walker's fill state is then cleared.

Each bank slot goes to one operation a cycle, in this priority:

1. the initial sweep after a core reset, which only writes, one set a cycle in every bank, while the ports are closed
2. a sweep write-back
3. a sweep read
4. a fill
5. a lookup, round robin over the ports, under the credit rules

A sweep keeps one read a bank in flight. The read is granted, its compare result is registered four cycles later, and the write-back that clears the ways in scope, if any, is granted in the next cycle, before the next read. A set thus takes five cycles, or six with a write-back, and a sweep of 256 sets ends within about 1,540 cycles whatever the traffic, while lookups keep the other slots. The sweep's slots are registered a cycle ahead, to keep them off the arbitration path. Fills and sweep steps go down the same pipeline as lookups, so the order of their grants is the order in which they reach the SRAMs. A fill granted between the read and the write-back of its set may be removed by the write-back, as the interface allows.

Walk responses and response credits
-----------------------------------

A walker with requests to answer is served by ``tlb_walk_rsp`` in round robin, starting after the walker searched last, so a walker whose walk has ended is answered however fast the walkers before it finish theirs. In a load cycle the PRT registers which of its entries belong to that walker, and the walker's result is selected within its group. The search then stays on the walker and takes one entry a cycle, lowest entry first, until its entries run out. An entry written during the search is seen a cycle late, so the search can end early, and the walker's count keeps it up for another search.

The miss answer time of Grosseto-TLB interface (Response ports) rests on the round robin. Once a walker's respond flag is up, the search reaches it after visiting each other walker at most once, at 3 cycles a visit without a take and one take a cycle while every port takes responses. Joins to a walker whose walk has ended stop once its fill is written, and the fill pick is round robin too, so every visit ends. The bound B is the one derived for held ports (see ECO on the derivative's database), with its second pass as margin. For the released path it is not derived entry by entry, because a visit also takes the joins that arrive while it runs. It is checked by the sustained miss loads of the miss_stream run (118 cycles at most from the last table read, 583 from acceptance for an unbound VMID). With fills off, joins to one page keep arriving for as long as its walker lives, and a stream of them can hold the search on that walker, so the bound is stated only with fills on.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Content
   * - Search load
     - Walker chosen. PRT match registers loaded for it, walk result selected within its group.
   * - Search
     - One PRT entry found a cycle. A take moves it to the hold register and frees the entry.
   * - Answered
     - The walker's join count drops one cycle after the take, which delays only its release.
   * - Hold
     - Port, requester ID, type and the walk result, with the permission check by access type after it
   * - Send
     - One-hot ``wrsp_want`` by port, with the response fields and the stale bit
   * - Response queue
     - The walk response written into its port's queue

The four ports use one send register. ``wrsp_valid`` is high when ``wrsp_want[p]`` and ``wrsp_space[p]`` are both high, and the queue must then take the response. A walk response to a port that has no space therefore holds back walk responses to every other port until that port takes a response. The hold and send registers carry the stale bit of the walker they were taken from, and a command's mark sets the bit of both whatever their VMID, because they carry none and their walker may already have been freed. So the Free phase waits until both have reached their queues, where the drain counts them.

Each response port keeps two counters and registers three flags from their next values, so the crossbar and the walk response path see the counts of the last edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - held
     - Lookups granted to the port and not yet dequeued, less those that missed (a miss returns its credit at the compare)
   * - reserved
     - held, plus the walk responses in the queue

A lookup may be granted to port p when held is below 7 and reserved below 8, and reserved is below 7 or no walk response wants port p. A walk response may be written when reserved is below 8. So when 7 slots are reserved and a walk response waits, the last slot goes to the walk response, and the queue of 8 entries never overflows.

Command ordering
----------------

The guarantees are given in Grosseto-TLB interface (Commands). ``tlb_cmd`` meets them with the phases below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Phase
     - Action
     - Ends when
   * - Accept
     - ``cmd_ready`` falls and stays low until the acknowledge handshake.
     - At once
   * - Mark
     - Every active walker in scope is marked stale, and so is the fill holding register's stale copy when its fill is in scope. The stale bits of the walk response hold and send registers are set, whatever their VMID, including a response taken in this cycle. No fill is offered or loaded into the holding register in this cycle. REBIND writes the VMID table. The stale-from-allocation window is open from this cycle, so the merge marks every walker it allocates in scope, and no walk-cache pointer of any VMID is filled.
     - One cycle
   * - Sweep
     - ``sweep_start`` goes to the banks and the walk cache, which sweep every set through their own slots.
     - ``sweep_done`` from both. The stale-from-allocation window closes.
   * - Free
     - Stale walkers answer their joined requests and are freed.
     - No stale walker is allocated and no stale response waits in the hold or send register
   * - Drain
     - ``drain_start`` goes to ``u_lookup``, which waits five cycles until every lookup granted before it has reached its response queue, then counts the responses queued in each port and waits for them to leave.
     - ``drain_done``
   * - Acknowledge
     - ``cmd_ack_valid`` rises in the cycle after ``drain_done`` with the command's tag.
     - The acknowledge handshake

Scope is the command's VMID for INV_VMID, INV_VA and REBIND, and every walker for INV_ALL. INV_VA marks every walker of its VMID, because the page size is not known before the walk ends. Bank sweeps compare VMID and tag at the entry's own size, so a splintered 2 MB or 1 GB page is removed from every bank and set that holds a piece of it.

Checking staleness only at the fill's grant is enough. The stale bits of the walkers and of the fill holding register are registered at the end of the mark cycle, no fill is granted in the mark cycle, and the first sweep slot is granted after that. A fill granted earlier reaches its SRAM before the sweep reads the set and is removed by the sweep. A fill granted later sees the stale bit. The walk cache takes no fill from the mark cycle until its sweep has ended.

Back-pressure on ``cmd_ack_ready`` holds only the acknowledge and the next command. The stale-from-allocation window has closed by then, so walks in the command's VMID join and fill normally.

Internal partition
------------------

The top ``grosseto_tlb`` holds two halves and the periphery. ``u_lookup`` (``tlb_lookup``) holds the request ports, crossbar, banks, miss queues and response ports. ``u_walk`` (``tlb_walk``) holds the merge, PRT, walkers, walk engine, walk cache, VMID table, AXI master and command engine. ``u_core_reset``, ``u_ring_reset``, ``u_ring_stop``, ``u_cfg_regs`` and ``u_core_cfg`` are the periphery. The floorplan finds objects by these instance names.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Channel
     - Direction
     - Rule
   * - Miss
     - lookup to walk
     - ``miss_valid`` and ``miss_ready`` handshake. Carries VMID, VPN, requester ID, type, port and fill way.
   * - Fill
     - walk to lookup
     - ``fill_held`` claims the slot of bank ``fill_vpn[2:0]``. ``fill_ready`` is high when that bank has no sweep slot, and the fill is written when ``fill_valid`` and ``fill_ready`` are both high. ``fill_valid`` is low for a stale fill and in the mark cycle.
   * - Walk response
     - walk to lookup
     - ``wrsp_want`` is registered in ``u_walk`` and ``wrsp_space`` is registered in ``u_lookup``. ``wrsp_valid`` is their AND for the wanted port, and a valid walk response is always taken. The crossbar also reads ``wrsp_want`` for the credit rule.
   * - Sweep
     - walk to lookup
     - ``sweep_start`` pulse with operation, VMID and VPN. ``sweep_done`` pulses after the last write-back of the last set.
   * - Drain
     - walk to lookup
     - ``drain_start`` and ``drain_done`` pulses.
   * - Open
     - top to both
     - ``ports_open`` is registered in the top from both halves' ``init_done``, the first configuration load and the internal reset.
   * - Configuration
     - periphery to walk
     - ``cfg_walk_cache_en``, ``cfg_fill_en`` and ``cfg_walker_limit`` from the core copy.
   * - Status
     - both to periphery
     - Hit, miss, walk and fault events for the counters, walkers active and command busy for STATUS.

Every register has a synchronous, active-high reset from ``u_core_reset`` or ``u_ring_reset``, except registers that hold only data (SRAM-like storage, queue payload, snapshot and holding registers). Register enables are written as enables so that synthesis can add fine clock gates.

Sizes and margins
-----------------

Response queue and credits. A response credit is taken at the grant (edge 1) and comes back when the response leaves at its handshake (edge 7), and the grant at edge 8 can use it again. The loop is 7 cycles, so 7 credits give one lookup a cycle per port. With the 4 entries of the first plan a port got 4/7 of a lookup a cycle, the four ports 2.3 hits a cycle against the specification's 3.96, and the latency grew to 9 cycles as requests waited for credits. The eighth entry is the slot that no credit holds, and it keeps walk responses moving under a full hit stream. Misses hand back their response credit at the compare, because otherwise a port could hold only as many walks as it has credits. With four credits that is 16 walks in the block, a miss every 26 cycles and about 1,260 cycles of walk occupancy against 432.

Miss queue. A miss credit is taken at the grant (edge 1), and a hit hands it back at the compare (edge 4), in time for the grant at edge 6. The loop is 5 cycles, so five credits keep a bank at one lookup a cycle when everything hits, and the sixth lets one miss wait for the merge without costing the bank a slot. The two credits of the first plan gave a bank 0.4 to 0.5 lookups a cycle.

PRT. One entry for each walker's allocating request and as many again for joins. In the sustained workload about 48 walks are in flight, and the table stalls the merge only when the average walk has more than one join, which is a merge storm.

Walk occupancy. The specification's goal is the miss interval times the number of walkers, at most 432 cycles. While every walker is busy, this product is the time that one walk holds a walker, so it does not depend on ``WALKERS``. At 48 walkers it is a miss every 9 cycles. The memory round trip is 400 cycles (AR handshake to R handshake), so the walk's own cycles must stay within 32. A walk that finds its level-3 pointer in the walk cache and reads one entry holds its walker as follows, counted from the registers of the start pipe, the AXI master, the return pipe and the fill and response paths when the walk runs alone.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Merge compare and allocation
     - 1
   * - VMID table read and level-3 probe, decision, setup register
     - 4
   * - Read pick, group select, address register, AR at the pin up to its handshake
     - 5
   * - Memory round trip (AR handshake to R handshake)
     - 400
   * - R beat register, entry register, step register
     - 3
   * - Fill pick, fill group select and holding register with its grant, alongside the response search load, take and join count
     - 5
   * - Total, from the merge cycle to the first cycle in which the walker can be allocated again
     - 418

The walk's own cycles are 18, which leaves 14 cycles for waiting at the start pipe, the AXI arbiter and the fill slot, and for answering joins one a cycle. The walk response is written into its response queue in the walker's last cycle, and ``rspP_valid`` rises in the next. The miss_stream run measures the product (``walk_occupancy_cycles``, 415.3 with every walker busy).

Hit latency. The six register stages after the acceptance edge, as in the table under Hit pipeline, put ``rspP_valid`` high in the seventh cycle after acceptance. The hit latency therefore uses all 7 cycles of the specification's limit, and no spare stage is left. The crossbar travel of edges 1 to 2 and the return of edges 4 to 5 must each close in one cycle.

Port timing. The period is 869 ps, and 26 ps of setup uncertainty leave 843 ps. The request and response ports are given 390 ps outside, which leaves about 453 ps inside, and the AXI and command ports 435 ps, which leaves about 408 ps. The budgets count from the mean clock arrival at the block's registers. Every port is therefore registered at the pin, and the remaining time covers clock-to-output or setup, the wire to the pin, the port buffer and the 5 fF load. A ready input (``rspP_ready``, ``axi_arready``, ``cmd_ack_ready``) drives only the enable and pointer of the output register that it belongs to. ``axi_arvalid``, ``axi_rready``, ``cmd_ready`` and every ``reqP_ready`` pass one AND gate for the internal reset, which comes from a register, so they are low from the first cycle of the reset. The ring ports have 4.0 ns of a 10 ns period and are registered at the pin as well.

Reset lengths. Each minimum is chosen so that every effect of the reset has finished while the input is still low.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ``rst_n`` (``clk``)
     - ``ring_rst_n`` (``ring_clk``)
   * - Two-flop synchroniser
     - 2
     - 2
   * - Two distribution stages
     - 2
     - 2
   * - Clock gates' latch cycle
     - 1
     - 1
   * - Memory hub's own reset latency
     - 11
     - 0
   * - Load request falls, core acknowledge falls and returns through the ring's synchroniser
     - 0
     - 3
   * - Minimum length
     - 16
     - 8

``axi_arvalid`` is forced low by the distributed reset itself, so it falls before the gated registers of the AXI master clear one latch cycle later. The hub must then drop every read that it holds before ``rst_n`` rises.

Floorplan
---------

The core is a 3:2 rectangle, wide along the north and south edges. It was sized from the synthesis of the frozen RTL at 62% utilization, counting the macros, the scan flops that replace the plain ones and 10% of cell area for repair, and it is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen outline
     - Value
   * - Core
     - 306.99 x 204.66 um (62,829 um2), origin at (3.24, 2.16)
   * - Die
     - 313.47 x 208.98 um (65,509 um2)
   * - Starting utilization
     - 61.9%, from 10,795 um2 of synthesized cells, 1,521 um2 of scan growth, 1,080 um2 of repair growth and 25,510 um2 of macros

The floorplan stage takes this outline as given. It still works out the netlist's starting utilization and stops when that is more than 2 points from 62%, or when the macros no longer fit.

::

                 north: req0 rsp0  req1 rsp1  clk rst_n  req2 rsp2  req3 rsp3
   +-------------------------------------------------------------------------+
   | port strip: request skids, crossbar, response crossbar, response queues |
   +------------------------+-------------------------+----------------------+
   | west wing, banks 0-3   | spine: miss queues,     | east wing, banks 4-7 |
   | two columns of two     | merge, PRT, walkers,    |                      |
   | banks, each two facing | walk engine, command,   |                      |
   | pairs of macros        | VMID table, walk cache  |                      |
   +------------------------+-------------------------+----------------------+
   | south strip: AXI registers, command and ring logic at the west end      |
   +-------------------------------------------------------------------------+
   west: cmd, ring, ring_clk, ring_rst_n      south: axi      east: scan

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size (um)
     - Derivation
   * - Bank way macro
     - 16.72 x 42
     - ``fakeram_256x64``
   * - Bank channel
     - 19
     - Rows of at least 15 um remain after a 2 um halo on each side, because shorter rows beside a macro get no taps.
   * - Stacking gap
     - 0.54
     - Two rows between stacked macros. Abutted, a wire on the upper macro's lowest M4 pin, 48 nm above its edge, comes too close to the lower macro's M4 obstruction.
   * - Bank
     - 52.4 x 84.5
     - Two facing pairs stacked: 16.72 + 19 + 16.72 wide, 2 x 42 high plus a gap
   * - Wing
     - 105 x 169.6
     - Two columns of two banks, four macros and three gaps high
   * - Spine
     - about 88
     - 300 less two wings and their halos
   * - Port strip and south strip
     - 16 each
     - 200 less the wing height, split between north and south
   * - Outline
     - 306.99 x 204.66
     - Frozen, as above. The macros take 25,510 um2, which leaves about 13,400 um2 for standard cells at 62%

In each facing pair the left macro is mirrored (MY) and the right one is R0, so all four macros of a bank have their pins on the channel, which holds the bank input register, the compare logic and the compare register. The walk-cache macros stand as four facing pairs at the foot of the spine, with the two VMID macros above them and the walk engine beside them, close to the AXI registers. The walkers form a compact array in the middle of the spine with the merge register at its centroid, which keeps the one-cycle broadcast and its compare trees short. The miss queues sit at the top of the spine, between the banks' channels and the merge.

The pins follow the data flow: request and response ports on the north edge in pairs with ``clk`` and ``rst_n`` in the middle, AXI on the south edge, command and ring ports on the west edge below the west wing, and scan on the east edge below the east wing. The side pins sit beside the south strip because the macros block M4 next to the wings. Routing over the macros uses M5 to M7, and signals never use M8 or M9.

Clocking
--------

``clk`` (869 ps) drives the core and ``ring_clk`` (10 ns, asynchronous) drives the ring node and configuration registers. In the shift mode both run at 10 ns.

Root clock gates stand together in a small fence at the clock root, just below the ``clk`` pin, so every gated branch leaves from one point. Each is a ``tlb_clock_gate``, with its enable ORed with the internal reset because a synchronous reset needs a running clock, and its SE on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Covers
     - Enable
   * - One per bank (8)
     - Bank logic and its four SRAMs
     - A slot granted to the bank, or an operation still in the bank's input, access or result registers
   * - One per group of 8 walkers (7 at 56)
     - Those walkers
     - Any walker of the group active, or the merge register valid (every group opens, since any of them may hold the walker that is allocated)
   * - Walk cache
     - Walk-cache logic and its eight SRAMs
     - A walk in the setup queue or start pipe, a fill register loaded, a probe read, the clear after reset, or a sweep
   * - Miss path
     - Merge and PRT
     - A miss offered, the skid or merge register valid, or a PRT entry or held insert pending
   * - AXI and response
     - Walk engine, VMID table, AXI master, walk responses, the walker count and the walk and fault event registers
     - Any walker active, the merge register valid, any register of the walk engine, AXI master or walk response path valid, a fill register loaded, the VMID table's clear, a REBIND write, or a walker count or event register not yet settled
   * - Ports (``u_lookup.u_port_gate``)
     - Crossbar, the four response ports, and the drain and event registers of the lookup unit
     - A request head valid, the crossbar busy (initial sweep, sweep sequence, miss credits outstanding, fill or initial-sweep grants), a response port busy (staged or queued responses, held or reserved credits, drain count), a walk response offered, the fill register held, a sweep or drain start, or a drain or event register not yet settled
   * - Miss queues (``u_lookup.u_queue_gate``)
     - Miss arbiter
     - A registered bank miss, a miss queued, the output register full, or a dequeue pulse not yet cleared
   * - Configuration (``u_core_cfg.u_cfg_gate``)
     - Core configuration copy, status counters and snapshot sender
     - A load handshake step due (the synchronised load request differs from the acknowledge), a snapshot handshake step due, the hold-off after reset counting, or an event count not zero

A walker group's gate opens one cycle ahead of the allocation, from the registered valid of the merge input, because an enable computed from the merge result would be timed against the early clock at the root (see R6 in Grosseto-TLB design review). Every root gate enable starts at a register for the same reason. Synthesis adds fine gates on register enables inside every branch.

The port, miss-queue and configuration gates were added after the RTL freeze, because the idle power of run r16 was 16.5% against the specification's 15%, with the crossbar, the response ports, the miss arbiter, the command engine and the configuration copy still clocked in idle (R17 in the design review table). Every term of their enables is a register or a small decode of registers. A lookup holds a miss credit in the crossbar and a response credit in its port from the edge after its grant until its bank result has been used, so a bank result never reaches a closed gate. A response that waits for ``rspP_ready`` keeps its port busy, so back-pressure keeps the gate open. A walk response or a fill opens the gate from the walk unit's registers in the cycle in which it is first offered, and the initial sweep after reset holds it open through the crossbar's initial-sweep flag.

A command is accepted straight from ``cmd_valid``, which arrives too late at the root for a gate enable, so the command engine's state, ``cmd_ready`` and window registers stay on the free-running clock. Its command fields load only in the cycle of acceptance, so ``cmd_ack_tag`` holds the accepted command's tag until the acknowledge. The request skids, the AXI read-address registers, ``ports_open``, the synchronisers and the reset synchronisers also stay on the free-running clock.

The SRAM clock pins are sinks of the same tree and are balanced with the flops. The skew target in the core domain is 60 ps over flops and SRAM clock pins together. The sign-off skew figure covers only the registers, so a script of the project's own measures the SRAM pins as well.

Resets
------

What the ports see for each reset alone and for both together is given in Grosseto-TLB interface (Clocks and resets). Inside, each reset passes its ``tlb_reset_sync`` and is then distributed synchronously, with the latency that the interface gives. After a core reset the banks, the walk cache and the VMID table are cleared by an initial sweep of 256 cycles. ``ports_open`` rises only when both halves report the sweep done and the first configuration load has completed, which keeps ``cmd_ready``, every ``reqP_ready`` and ``axi_rready`` low until then. Each of the three is also ANDed with the internal reset, because their registers clear only at the end of the reset's first cycle.

After a ring reset the ring side waits until it sees the load handshake idle, then copies the reset values into the holding registers and starts a load. A core reset alone leaves the ring registers as they are, and the core asks for a load after its reset.

The ring domain enters its reset 4 ``ring_clk`` edges (30 to 40 ns) after ``ring_rst_n`` falls, later than a core reset of minimum length ends (about 17 ns), and until then its load request can still be high from before. ``u_core_cfg`` therefore synchronises ``ring_rst_n`` into ``clk`` with a ``tlb_sync`` of its own (``u_ring_rst_sync``) and takes no load while the synchronised value is low. The ring's reset holds its load request low from before that value rises until after the ring has left reset, so the first load that the core takes after both resets comes from a ring out of reset. The ports therefore open after the ring has left reset and a load after it has completed, in every overlap of the two resets, from power-up too. A ring reset alone only delays the next load, as the core keeps its copy.

Clock-domain crossings
----------------------

The domains meet through four-phase request and acknowledge handshakes, with each control bit through a ``tlb_sync`` and the data held stable in registers without reset while the request is up, and through ``ring_rst_n`` itself, which reaches ``clk`` through the two flops of ``u_core_cfg.u_ring_rst_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Crossing
     - Direction
     - Held data
   * - Configuration load
     - ring to core
     - Holding registers of CTRL and WALKER_LIMIT, written only while the ring side sees the handshake idle
   * - Status snapshot
     - core to ring
     - Snapshot registers of STATUS and the counters, written only while the core sees the handshake idle. After a core reset the snapshot request stays low for at least three ring periods.

The constraints bound every crossing path to one period of the capturing clock and remove its hold check, with the reason written beside them.

Scan
----

Mux-D scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement. There are 32 chains: 31 on ``clk`` with about 700 flops each, and one on ``ring_clk`` (chain 31) that holds only the ring domain's flops. No chain crosses a domain, so no lock-up latches are needed. The SRAMs are not on the chains. ``scan_en`` drives the SE pin of every scan flop and of every clock gate, so every branch is clocked during shift. Shift runs at 100 MHz on both clocks. The chains are balanced from the flop count of the first synthesis.

Power and idle
--------------

The specification's idle limit is standard-cell power with the clock running and no traffic, at most 15% of that of the sustained workload. With no traffic every root gate is closed, and only the clock root and the fence of gates, the request skids, the command engine's accepting registers, the AXI read-address registers, the synchronisers, the reset synchronisers and the ring domain keep a running clock. The configuration gate opens for a few edges at each status snapshot. The idle and workload runs give the activity, and both figures are recorded with the power run that uses them.

Power grid
----------

Standard cells take their supply from M1 and M2 rails. Straps on M5, M6 and M7 join the rails to straps on M8 and M9, which carry the chip's power and are the block's supply pins. The pitch below M8 leaves the signal tracks that routing over the macros needs. Each macro is joined to the grid by the M5 straps that cross its M4 supply pins.

The specification's static IR-drop limit is 3% per rail, VDD and VSS each. The analysis takes the specification's macro powers (1.6 mW per 256x64, 1.0 mW per 128x64 and 0.3 mW per small macro, 59.8 mW in all, 51.2 mW of it in the wings) and the standard-cell power of the workload run. The limit is the block's own share, counted from its M8 and M9 pins.

Timing
------

The block is one flat level with no hardened partition, so the timing that sign-off reports on it is already flat timing, and no separate run across a hierarchy is needed. Setup is closed at SS, 0.63 V and 100 C with 5% derates on cells and nets, the SRAMs' typical views with 10%, and 26 ps of uncertainty, which leaves 843 ps a stage. Hold is closed at SS and FF with 8 ps. Placed timing with scan flops, clock gates, derates and uncertainty must be within 5% of the period (43 ps) before routing starts.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - SRAM read and compare
     - The read takes 218 ps, 240 ps with the derate, which leaves about 600 ps for the tag compare, the lowest-way priority, the permission check and the wire from the macro pins to the channel register.
   * - Merge broadcast and allocate
     - 42 bits of VMID and VPN broadcast from the centroid to every walker, a 42-bit compare per walker, the reduction to join or lowest free walker, and the write enables back to the walkers and the PRT. Each of the four parts is planned at about a quarter of the stage.
   * - Crossbar grant and travel
     - The grant register at north centre reaches the farthest bank channel, about 300 um of buffered wire, in one stage.
   * - Response crossbar
     - Eight compare registers to four response crossbar registers, the same distance back.
   * - R beat to walker update
     - The R register at the south pins, decode and the write enable of one of the walkers in the spine.
   * - PRT search
     - A 6-bit match over 2 x ``WALKERS`` entries and a priority pick of the lowest.
   * - Root gate enables
     - From a register to a gate timed against the clock at the root, about 270 ps earlier than at the sinks.

Synthesis maps to LVT and RVT cells and uses no SLVT. Timing repair may bring SLVT cells onto the watched paths, and the specification caps them at 28% of cells. The share is reported at placement and at sign-off.

RTL freeze
----------

The RTL is frozen as of commit 65b2ef4, which holds the last change to ``rtl/`` and ``design.json`` (``WALKERS`` = 56, 74,142 synthesized cells, 20,870 registers). The outline in the floorplan section was fixed from that netlist. Any later change to the RTL needs a reason from a sign-off or flow report, a review item or a failing test, and the commit that makes it names that reason and adds a row to the design review table.

ECO for the late kit update
---------------------------

The frozen block is built and signed off with the kit as installed. The update is then produced by a script from the installed kit. It lists the banned cells (every xp33 drive, and every AOI or OAI cell with six or more inputs, in all three Vt) and writes RC rules and layer RC with 12% more capacitance on M1 to M7. The ECO runs on the frozen routed database. It swaps every banned cell for a permitted drive or splits it into smaller cells, repairs timing at the raised capacitance, and leaves the outline, pins and macro placement as they are.

Its exit criteria are zero banned instances, every target of the specification met at the raised capacitance, outline, pins and macros unchanged, and a count of instances added, removed and resized against the frozen database.

Two margins are kept for it at the frozen sign-off. About a quarter of a watched stage is wire, and 12% more capacitance on that part costs about 25 ps, so about 30 ps of setup slack is kept at the frozen sign-off. Free area is kept around the merge and bank compare trees, which favour the wide complex cells that the update bans, so their replacements can be placed beside them.

1.25 GHz speed grade
--------------------

The speed grade is the same block at a core clock of 800 ps, built from the frozen RTL on the updated kit and dropped into the released block's place in the GPU floorplan: the same outline and the same pins in the same order. The 93 banned cells are left out from synthesis on, and every estimate and extraction uses the raised capacitance. Everything else in the specification holds as for the release, and the speed grade's limits differ from the release's only in the period.

At SS with 5% derates and 26 ps of uncertainty a stage has 774 ps. The request and response ports keep their 390 ps outside, which leaves about 384 ps inside, and the AXI and command ports their 435 ps, which leaves about 339 ps. These budgets are wire to far blocks, so they stay absolute and take all of the shorter period from the inside. The scan ports keep 40% of the period (320 ps) and the reset 50% (400 ps). Placed timing must be within 40 ps of the period before routing starts.

The speed grade needs no RTL change. With the release's synthesis settings (LVT and RVT, default effort) placement missed by 88 ps, across the walkers' next-state logic, the SRAM read and compare, the crossbar grant and the reset gate of ``axi_arvalid``. Synthesis at its higher effort with SLVT cells allowed from the start brought that to 27 ps, and the flow's own repair closed it after routing. The SLVT share rises to 18.4% of cells (r33) against the specification's 28%.

The clock tree is the release's, balanced on placement estimates. At the higher capacitance a few leaves came far from the mean once extracted, so the speed grade's post-route stage balances leaves again on the extracted wires, in two rounds, each routed and extracted before the next and before the repair. A round delays every leaf driver whose registers come more than 12 ps before the mean by one to three clock buffers. Late leaves are not moved, because moving a leaf driver one level up took it 40 to 75 ps earlier. Macro placement and the floorplan inside the outline are the release's.

Power grows with the clock. The sign-off power of the speed grade is 206 mW against the release's 191 mW, and its IR analysis adds the specification's macro figures on top of the SRAM views' own power, as for the release. With the release's grid the VDD drop was 3.01%, all of it at the VMID table's two small SRAMs: the 64x21 macro is 5.5 um wide and took its current through the one VDD strap on M5 that crossed it. The speed grade's M5 straps stand at 2.7 um, half the release's pitch, and the drop is 1.70%. The M8 and M9 straps, which are the supply pins, are the release's.

Margins of the speed grade, as sign-off and the own checks measure them on its final database with the repaired RTL (run r55): setup +40.0 ps at SS (5.0% of the period) beyond the 26 ps uncertainty and the 5% derates, and hold +9.4 ps at FF beyond the 8 ps uncertainty, which is the smallest margin. The release kept about 30 ps of setup for the kit update; the speed grade is already built and extracted on the updated kit, so its setup room stands against what sign-off estimates, above all the SRAM views, which are typical only and timed with a 10% derate. Clock skew is 49.4 ps at SS against 60 ps, which leaves 10.6 ps: a change to the tree or to the leaves' loads needs the skew check before anything else. IR drop is 1.70% against 3%, the SLVT share 21.1% against 28%, idle power 4.1% against 15%, and utilization 63.0% after placement. Inside the top, the speed grade's timing models give ``clk`` a minimum period below 800 ps at every corner (770.1 ps at SS; Grosseto-TLB integration, The 1.25 GHz speed grade).

Compact derivative
------------------

The compact derivative is the same block with the same RTL and the same 869 ps core clock in the outline that the GPU floorplan of a cost-reduced GPU fixes, 13.7% smaller than the release's. It is built from synthesis on the updated kit, with the 93 banned cells left out and the raised capacitance in every estimate and extraction, and it carries spare cells for later metal-only fixes. Every target of the specification holds as for the release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Derivative outline
     - Value
   * - Core
     - 284.688 x 189.81 um (54,037 um2, 5,272 sites by 703 rows), origin at (3.24, 2.16)
   * - Die
     - 291.168 x 194.13 um (56,524 um2), 8,985 um2 less than the release's 65,509 um2
   * - Starting utilization
     - 72.4%, from 10,978 um2 of synthesized cells, 1,523 um2 of scan growth, 1,098 um2 of repair growth and 25,510 um2 of macros (release 1.0's netlist gives 72.0%)

The pins stay on their edges in the release's order, because the GPU top's channels to the L1 TLB crossbar, the memory hub and the command processor keep theirs. Their places along each edge are the derivative's own.

Fit
~~~

The release's arrangement does not fit. Its wings are four bank macros and three stacking gaps high (169.62 um), with a 16 um strip above for the ports and one below for the AXI registers and the side pins, 201.6 um in all against 189.81. Its width is two wings, the walk cache column and the spine's rows, 296.2 um against 284.69. The derivative therefore keeps the wings and the port strip above them and gives up the south strip, and it moves the walk cache out of the spine into the wings.

::

                 north: req0 rsp0  req1 rsp1  clk rst_n  req2 rsp2  req3 rsp3
   +-------------------------------------------------------------------------+
   | port strip: request skids, response queues, crossbar                    |
   +---------------------------+-------------------+-------------------------+
   | west wing, banks 0-3      | spine: miss       | east wing, banks 4-7    |
   | two columns of two banks, | queues, merge,    |                         |
   | channels of 12 um    +----+ walkers, PRT,     +----+                    |
   |                      | VT | walk engine,      | VT |                    |
   |                      | WC | command,          | WC |                    |
   |                      | 0  | AXI registers     | 1  |                    |
   +----------------------+----+-------------------+----+--------------------+
   west: cmd, ring (M6, beside the upper banks)   south: axi   east: scan (M6)

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size (um)
     - Derivation
   * - Bank channel
     - 12
     - A facing pair brings 278 signal pins to the channel on M4, one every 0.3 um of its 42 um edge. A bank has about 135 wires in and 95 out, so the channel's upper half carries about 460 wires past the upper bank, against about 730 tracks on M3, M5 and M7 in 12 um, besides the M5 and M7 tracks over the macros. The rows are 8 um wide after the halos, and rows of that width keep their end taps.
   * - Bank
     - 45.44 x 84.54
     - Two facing pairs stacked: 16.72 + 12 + 16.72 wide
   * - Wing
     - 107.6 x 169.62
     - Two columns of banks and the walk cache column, flush with the south edge of the core
   * - Walk cache column
     - 16.72 x 88.02
     - One walk cache bank, four ways stacked, back to back with the inner bank macros and facing the spine
   * - Spine
     - 69.5, and 102.9 above the walk cache
     - 284.69 less two wings
   * - Port strip
     - 20.19 (18.19 of rows)
     - 189.81 less the wing height, with the port groups in its upper 16 um
   * - Standard-cell rows
     - 24,412 um2
     - 56% of the rows taken after placement (r40)

The walk cache stands as two columns of four ways, bank 0 in the west wing and bank 1 in the east, each back to back with the inner bank macros and facing the spine with its pins. The VMID table's two macros stand on top of the columns, facing the spine as well. The walk engine, the AXI master and the walk response path thus sit between the two walk cache banks at the foot of the spine, directly above the AXI pins, and the walkers, the merge and the PRT fill the wider upper spine, next to the VMID table. Placement puts the miss queues at the foot of the spine as well, between the lower banks and the walk engine. The banks keep their places against the port strip.

The pins follow the same data flow. The request and response ports stand on the north edge in pairs with ``clk`` and ``rst_n`` in the middle, 426 pins on M5 over 287 um, one in 14 tracks. The 207 AXI pins stand on the south edge under the spine, between the walk cache columns, on M5 over 65 um, one in six tracks. The wings reach the south edge, so the command and ring ports (128 pins, west) and the scan ports (65, east) stand beside the upper banks on M6, one in ten of its tracks, and their wires run over the macros on M6 to the spine.

Each port's registers are held in its part of the port strip, and the command engine's registers in a 24 um square at the west edge of the upper spine, at the height of the side pins. Left free, the command engine followed its pins into the west wing's outer channel, and the walk cache's scope registers and its clock branch followed it there (run r41). Both kinds of group end once global placement has placed their flops, because the repair's buffers among those flops belong to no group. Scan replacement keeps a replaced flop's placement group for the derivative, because the release's port strips lost their members at scan replacement and stayed empty. With the groups kept, placed setup rose from +27.7 ps to +40.0 ps (runs r39 and r40).

The grid is the release's with the speed grade's M5 pitch of 2.7 um. The same power is drawn from a core 13.7% smaller, and each of the small VMID macros is crossed by two M5 straps at that pitch.

Clock tree, spares and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock root and the fence of root gates stand below the ``clk`` pin at north centre as in the release, and the SRAM clock pins hang on the register tree. The leaves are balanced again on the extracted wires, in three rounds, as on the speed grade.

Spare cells make up about 1% of the standard cells, in groups of ten: one tie-low cell and nine spares, two INVx2, one BUFx4, two NAND2x1, two NOR2x1, one AOI22x1 and one DFFHQNx1, all RVT. The groups stand on an 18 um grid over the standard-cell rows, with two more beside each group of eight walkers, four beside the merge and two in each port's strip, where fixes are likeliest. They are placed after scan stitching and before legal placement, so they are on no scan chain. Every spare input is tied low by its group's tie cell, and every output is left open. The spares, their ties and the tie nets are marked do-not-touch so that repair leaves them alone, except the flops, which the tree builder may not meet as do-not-touch cells; a spare flop is on no clock net, so the tree never reaches it. In a metal-only fix a spare flop's clock pin is cut from the tie net and joined to the nearest leaf net of the register tree, and the fix's timing run then checks that leaf's skew and hold.

The clock tree is built as in the release, except that a small synthesized clock gate whose registers lie more than 80 um apart (half perimeter) is first cloned for each group of its registers within 40 um, each clone placed among its group and sharing the gate's enable and test inputs. The crossbar's grant registers of one gate stand beside banks up to 180 um apart, and with a single gate their branch came 60 to 85 ps after the mean, which no balance of the early leaves could make up (86.9 ps of skew with the repaired RTL). 44 gates get 58 clones. The post-route stage then balances the leaves on the extracted wires in three rounds, since the second round's own buffers left 77 leaves 6 to 16 ps below the window. In the narrower channels extraction put more wire on the tree than placement had estimated, so each round first gives a clock buffer whose output slew is over 50 ps the next larger size. The walk cache's branch reaches the foot of the spine 140 um from the root gates and comes about 30 ps after the mean, so the leaves are held within 50 ps of the first round's latest leaf rather than within 12 ps of the mean, and a leaf is delayed only when it is 6 ps or more short of that window, because one buffer may add up to 55 ps.

Margins of the derivative, as sign-off and the own checks measure them on its final database with the repaired RTL (run r58): setup +37.0 ps at SS beyond the 26 ps uncertainty and the 5% derates, hold +8.8 ps at FF beyond the 8 ps uncertainty, and port skew 38.3 ps against 43.5 ps. The derivative is built and extracted on the updated kit, so its setup room stands against what sign-off estimates, above all the typical-only SRAM views. Clock skew is 56.9 ps at SS against 60 ps and is the smallest margin, 3.1 ps: a change to the tree, to the leaves' loads or to the floorplan near the walk cache needs the skew check before anything else. Port skew has 5.2 ps of room, because the balance rounds delay some port registers' leaves. IR drop is 1.84% VDD and 1.72% VSS against 3%, at the VMID table's 64x21 macro as on the speed grade, against the release's 2.78%, with the M5 straps at half the release's pitch. The SLVT share is 9.9%, idle power 3.8% and utilization 73.1% after placement. The 909 spare cells are 0.96% of 105,096 standard cells. The command group's square holds only the command engine's flops (40 um2) and stayed empty otherwise through global placement, so about 500 um2 of rows there carry no logic.


Held response ports (compact derivative's ECO database)
-------------------------------------------------------

The compact derivative's ECO database changes the walk response path so that a response port that stops taking responses holds back no other port (Grosseto-TLB interface, Held response port). The change is confined to ``tlb_walk_rsp`` and ``tlb_prt`` and their wiring in ``tlb_walk``. The lookup half, the interface between the halves and the command engine keep their RTL, so the send register keeps its meaning at the response queues: ``wrsp_want`` one-hot by port, ``wrsp_valid`` high when the wanted port has space, and a lookup may take a queue's last slot only while no walk response wants that port. The released configurations keep the path described under Walk responses and response credits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - Park registers
     - One for each port, with the response fields and a stale bit. A response in the send register whose port has no space moves to its port's park, so the send register is empty again in the next cycle.
   * - Send register loading
     - The hold register first, under the released rule (the send register is empty or its response is written). Otherwise the lowest park whose port has space. The take keeps its released function.
   * - One response a port in flight
     - The search finds no entry of a port whose response is in the hold register, the send register on its way to the park, or the park. The cycle after any take finds nothing, so the mask needs no port from the request select. A park therefore never takes a second response.
   * - Search mask
     - Each entry's match register is loaded with the mask of the next cycle, ``block_next[p]``, so the priority select and the request select are the released ones.
   * - Passes
     - Walkers are searched in round robin from the one searched last, as in the released path. A pass starts when the order comes round to the lowest walker, and only entries present at the start of the pass (``current``) are answered in it. A search ends in the first cycle that finds nothing while the hold and send registers are empty.
   * - Commands
     - The mark sets the stale bit of every park as it does those of the hold and send registers, since none of them carries its VMID, so the Free phase waits until they are queued and the drain counts them.

The bound B of the interface follows from the passes. A walker's respond flag is seen 4 cycles after its R beat. The walker is visited in the pass that is running or in the next one, and the entry of its request is current by then, because it was in the table when the walk ended. A pass visits each walker once, at 3 cycles a visit without a take, and answers only current entries, at most 2 x ``WALKERS``, at 3 cycles a take at most. Two passes take at most 6 x (``WALKERS`` + 2 x ``WALKERS``) cycles, 1,008 at 56 walkers. The remaining 144 cycles cover the respond flag, the hold and send registers, 8 cycles in a ready port's queue, and parked responses of ports that take responses again, which can move to the send register and back to their park up to 7 times before their port's last slot is kept for them.

A port's walk responses now leave at most one every three cycles, and the cycle after a take finds nothing, against one a cycle before. The miss interval of the miss_stream run is unchanged (7.444 cycles at 56 walkers, 417 cycles of walk occupancy). Responses joined several times from one port are answered more slowly: the workload run gives 2.289 responses a cycle against 2.749, and the merge storm on many pages makes 87 table reads against 63.

The requester limit L = 24 of the interface keeps a held port to 24 walkers and 24 PRT entries. The block does not enforce it, because counting outstanding requests would change the request ports' ready registers, which the ECO leaves as they are.

ECO on the derivative's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made on the derivative's final database, whose RTL, bench and scripts stay as released. The patched RTL is synthesized with the derivative's settings, and the patch is the logic of that netlist that the routed layout lacks. Registers, ports and macros keep their names through synthesis and layout, gates and nets do not, so both netlists are simulated from the same random values on those names, with each register array drawn at its own density so that wide selects also meet their rare cases (``scripts/eco_cones.py``). A register of the new netlist whose next state or clock enable differs, or that depends on a new register or one of the changed modules where the layout's does not, is changed. Its fan-in cone is copied down to the first nets whose values the layout already has. A new register whose enable has no clock gate in the layout holds its value through a mux instead, so that no new gate adds a branch to a tree with about 3 ps of skew room (3.1 ps at SS on the derivative with the repaired RTL). The equivalence checks prove the result.

Whether the change fits the spare cells was estimated first, from the patch list against the spares within 30 um of the registers that it changes (``make ce-spare-estimate``): it needs 305 new registers against 55 spare flops in reach and 101 in all, and 263 OAI22, 233 AO22 and 144 AOI211 cells, of which the spares hold none. So it is an all-layer ECO, and every spare stays in place and unused. The new cells take free sites near their logic, with every cell of the derivative locked in place, and the cells that the change leaves without loads are removed: 302 gates, and 13 clock buffers and fine gates whose registers moved to mux-held enables. Each new or moved register hangs on a new leaf buffer placed among its registers and fed from the input net of an existing leaf buffer of its gate, so no leaf of the base tree takes more load. A leaf buffer behind one of the base layout's small balance buffers is taken as the twin only when its gate offers no other, because a new leaf on such a net slowed it by 70 ps and more. Where more than three new leaf buffers would share one input net, as on the miss gate's tree, whose nets all carry over 20 loads, they hang instead on a copy of that net's driver, fed from the driver's input and placed among them, so that the base registers under the net keep their load (eleven new buffers on one such net had slowed its registers by 15 ps). The patch generator names the gate by its enable, compared by the simulated values of the enable nets as well as by their sources, and lists every layout gate with that enable and parent, because synthesis splits a wide enable over several gates and the tree step clones small gates by place; the new leaf is chosen among the leaves of all of them. A gate that the tree builder left without buffers clocks its registers straight, and a new register of its enable joins the nearest such gate straight (with the repaired RTL, the walk engine's ``s1_vpn[17]`` and ``s2_vpn[17]``, 9.8 and 12.9 um from their gates). Those two are new because the derivative's synthesis had merged them into equal registers (``s1_vpn[17]`` into the walk cache's ``probe_key_prefix[8]``), while the patched synthesis keeps them and merges ``s1_vpn[10]`` and ``s2_vpn[10]`` instead, which the layout keeps; the generator adds them and does not reuse the layout's equal registers, so the ECO database holds both pairs. The new registers of the response gate's parks lie 100 um and more beyond that gate's tree, and a new leaf fed from a base net that far comes late by the wire alone: ASAP7's clock layers are resistive enough that 218 um cost 77 ps even behind a BUFx16f, and the own skew check gave 119.6 ps at SS (r50). So a new leaf that comes after the base layout's latest register and lies more than 20 um from the driver of its input net gets a clock branch of its own from its gate, as a clock tree builder would build it: one BUFx4 beside the gate, the only load that the branch adds to the base tree (0.53 fF), and from it a chain of BUFx4 ending in a BUFx12f for each group of such leaves within 30 um, spaced evenly from the gate to the leaves so that each wire is short. A chain starts as deep as the base tree above the leaf's old input net and then takes the depth that its own measured delay a buffer gives, for its leaves' registers to arrive in the middle of the base layout's range. A late leaf nearer than 20 um moves to the input of the earliest leaf buffer of the same gate within 15 um. With the repaired RTL the response gate gets five chains, and 355 registers hang on 69 new leaf buffers, fed by four copies of twins' drivers where needed. Last, the routed change gets one leaf balance round of its own, as the base layout's rounds, with the leaves held within 45 ps of its latest leaf rather than 50, because the change's wires move some base leaves later by up to 5 ps and the base layout's repair after its last round had left a few leaves below its window. The own skew check then gives 56.8 ps at SS and 53.5 ps at FF, so the ECO database has 3.2 ps of skew room (r61, ``runs/r61_compact_eco.rst``). The new registers join the scan chains ahead of their nearest scan registers. Repair sizes the new logic and adds buffers, with every cell of the derivative held, and the router locks them too, since it would otherwise move neighbours of the wires that it draws.
