Grosseto-TLB design review
==========================

Each row is a case that was worked through the plan as first written and broke it, with the fix now in Grosseto-TLB plan and Grosseto-TLB interface and the run that covers it. Rows R1 to R12 come from the first review of the plan, rows R13 to R16 from a second review of the plan, R17 from the idle-power report of run r16, R18 and R19 from a review of that change by a reviewer who had no part in it, and R20 to R29 from the review of the held response port change for the compact derivative's ECO database by a reviewer who had no part in it, with R30 from the protocol model of that change, and R31 to R34 from faults of the released RTL found by simulation at its ports. A covering run marked planned has not been run yet, and no result is claimed for it. Bench results are those of ``make bench`` at the commit named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R1
     - The four ports hit four different banks. A four-entry response queue holds each credit from the grant (edge 1) to the dequeue (edge 7), so a port gets 4/7 of a lookup a cycle and the block 2.3 hits a cycle against 3.96, with the latency rising to 9 cycles. If a miss also kept its credit until its walk answered, a port could hold only four walks, which gives about 1,260 cycles of walk occupancy against 432.
     - serious
     - Eight-entry response queues with seven credits for the seven-cycle loop. A lookup that misses returns its response credit at the compare, and walk responses use the slot that no credit holds.
     - hit_stream run (passes at commit 65b2ef4): ``FIGURE hits_per_cycle`` at least 3.96 and ``FIGURE hit_latency_cycles`` at most 7. miss_stream run (passes at commit 65b2ef4): walk occupancy at most 432.
   * - R2
     - Port p always uses bank p. Two miss credits per bank are held from the grant to the compare at edge 4 and come back at edge 5 or 6, so a bank takes 0.4 to 0.5 lookups a cycle and the block 1.6 to 2.0 hits a cycle.
     - serious
     - Six-entry miss queue per bank. A lookup that hits returns its miss credit at the compare.
     - hit_stream run (passes at commit 65b2ef4), with a fixed bank for each port as well as banks in rotation.
   * - R3
     - ``rst_n`` ends and ``cmd_ready`` rises at once. A REBIND of VMID 40 is written before the initial sweep has cleared entry 40, so VMID 40 ends unbound. With ``ring_rst_n`` released more than 256 cycles after ``rst_n``, the request ports open while the core's copy of the configuration still holds its reset values.
     - serious
     - ``cmd_ready``, every ``reqP_ready`` and ``axi_rready`` stay low after a core reset until both the initial sweep and the first configuration load have finished.
     - resets_core and resets_ring runs (pass at commit 65b2ef4): a command and a request offered in the first cycle after each reset ends, and a late ``ring_rst_n`` release.
   * - R4
     - A two-cycle ``rst_n`` lets walker 7 issue an AR before the reset reaches the AXI master. After the reset walker 7 starts a new walk, and the old beat with ID 7 returns 400 cycles later and is decoded as the new walk's entry. ``axi_arvalid`` can also stay high while the hub is in reset.
     - serious
     - ``axi_arvalid`` is low from the first cycle of the internal reset. The minimum length of ``rst_n`` is the reset latency to the AXI master plus the hub's own latency plus one cycle, given in the interface as 16 cycles.
     - resets_core and resets_ring runs (pass at commit 65b2ef4): an AR in each cycle around a reset of exactly the minimum length, with the bus model dropping reads at its own reset and flagging any beat of a read issued before it.
   * - R5
     - Every walker waits for an R beat when ``rst_n`` falls. With no traffic the root clock gates stay closed, so the synchronous reset never clocks the walkers, and they still wait after the reset. A random start state fails the same way.
     - serious
     - The internal reset is ORed into the enable of every clock gate, and the gates' latch cycle is counted in each reset's minimum length.
     - resets_core and resets_ring runs (pass at commit 65b2ef4) from a random start state, with the clock gates' enables observed. Gate-level simulation with random initial values and the four-state reset check (``make bench-reset-x``, passes at commit 65b2ef4; gate-level simulation not run yet).
   * - R6
     - Every walker group's gate is closed and a miss allocates walker 0 in the merge cycle. The gate enable is then timed against the clock at the root, about 270 ps early, which gives about 600 ps of path against 573 ps available at SS.
     - serious
     - A walker group's gate opens one cycle ahead of the allocation, from the registered valid of the merge input.
     - Placed timing at SS after the first placement (runs r01 to r14; the gate enable paths do not appear among the violating paths), with the gate enable paths listed in its run record.
   * - R7
     - After an INV_VMID the sweeps end but ``cmd_ack_ready`` stays low. Every walker allocated in the VMID stays stale, so nothing joins or fills, and every request of that VMID needs a four-read walk of its own.
     - minor
     - The stale-from-allocation window ends when the sweeps end. ``cmd_ready`` still stays low until the acknowledge handshake.
     - commands run (passes at commit 65b2ef4) with ``cmd_ack_ready`` held low after the sweeps.
   * - R8
     - A core reset while the ring domain captures a status snapshot clears the data under the capture. After a short reset the core can load the next snapshot while the ring side is still capturing.
     - minor
     - Snapshot data registers have no reset, and after a core reset the snapshot request stays low for at least three ring periods.
     - resets_core and resets_ring runs (pass at commit 65b2ef4): a core reset in each cycle of a snapshot transfer, with ring reads compared against the reference model.
   * - R9
     - A 16 um bank channel with 2 um macro halos leaves rows of 12 um, which get no taps, so every cell of the bank logic fails the tap rule.
     - minor
     - 19 um channels, which leave rows of 15 um or more. A bank is then 52.4 x 84 um, a wing 105 x 168 um and the spine about 88 um.
     - CI's early sign-off run on the placed design for the tap rule, and the floorplan check script (both pass on the placed design in CI).
   * - R10
     - An INV_VA in VMID 2 rightly keeps a VMID 1 entry filled before it, but the invariants as first written forbid every entry derived from a read made before the command.
     - minor
     - Both ordering invariants are stated within the command's scope.
     - The Murphi models (``make model``) and the testbench's checker use the scoped invariants, and the commands run mixes VMIDs (passes at commit 65b2ef4).
   * - R11
     - ``cells = 170000`` in the limits lets the size check pass up to 255,000 cells, far beyond the machine's limit of about 110,000 cells for one level, and the 60 ps skew target is missing from the limits.
     - not accepted
     - The cells setting is a ceiling at twice the estimate, because synthesis settings alone move the count by about half. The count is taken at the first synthesis and ``WALKERS`` is set to come nearest 85,000. The sign-off skew figure counts only the level's registers and not the SRAM clock pins, so a script of the project's own measures skew over flops and SRAMs together.
     - Cell count of the first synthesis in its run record, and the skew script (54.2 ps at SS on the 48-walker routed design, run r11).
   * - R12
     - "3:2, wide side north-south" could be read as a core that is long from north to south.
     - not accepted
     - The wide sides are the north and south edges, which carry the request and response ports (424 signals) and the AXI port (about 205). The west edge carries about 130.
     - The floorplan check script holds the outline's width to 1.5 times its height (passes in CI).
   * - R13
     - An INV_VMID of VMID 5 is accepted while walker 12 of VMID 5 is on the first of four reads. The sweeps end and the command is acknowledged while walker 12 still reads the old tables, and it then answers its joined requests from them after the acknowledge. On port 2, held not ready, hits of VMID 5 taken from old entries wait in the response queue and leave after the acknowledge.
     - serious
     - The acknowledge waits for the sweeps, then for every stale walker to be freed, and then for every hit of a lookup granted up to that point and every response then in a response queue to be taken.
     - commands run (passes at commit 65b2ef4): commands against walks in scope of up to four reads and against a response port held not ready, with the checker failing any response from old tables after the acknowledge. Murphi models (``make model``), whose variants without these rules fail (make model, all ten variants fail and both models pass).
   * - R14
     - A request on page X waits in a miss queue while the walk that it missed fills way 1 and is freed. It then starts a second walk, which fills way 3. If the mapping of X changed between the two walks, the ways hold different PPNs, and an AND-OR way select returns the OR of both, a page that neither mapping names.
     - serious
     - A lookup uses only the lowest-numbered matching way, and a sweep clears every match. The walk cache follows the same rules.
     - merge_storm run (passes at commit 65b2ef4): misses on one page timed around the walker's free, with the page remapped between the two walks, and the checker accepting only a whole translation. commands run (passes at commit 65b2ef4) checks that both copies are removed. Murphi models (``make model``, both pass).
   * - R15
     - A walk of page X ends in a translation fault, and its requester retries at once. Each retry joins the faulted walker before it is freed, so the walker stays allocated while retries come. The driver then maps X, which needs no command, but every retry still gets the stored fault.
     - serious, because a demand-paging retry loop never ends, and mapping a page that was not valid gives the driver no reason to send a command
     - A walk that has ended in a fault takes no new join, so the next miss on the page walks again.
     - faults run (passes at commit 65b2ef4): a faulting page retried at full rate while its entry is made valid, with the retries required to see the mapping. Murphi models (``make model``, both pass).
   * - R16
     - A ring reset arrives during a configuration load. The ring registers take their reset values while the core captures them, so the core's copy can hold a mix of old and reset bits, which the first plan kept until the next write.
     - minor, because the copy holds only the walk-cache enable, the fill enable and the walker limit, which change throughput but never a translation or a response
     - Configuration reaches the core from holding registers without reset that change only while the handshake is idle, and a new load follows every ring reset.
     - ring, resets_core and resets_ring runs (pass at commit 65b2ef4): a ring reset in each cycle of a load, with the core's copy checked to be the old or the new configuration in every cycle.
   * - R17
     - The block idles with the clock running. On the r16 layout the ungated branch of ``clk`` still reaches 826 fine clock gates and about 900 flops (crossbar, response ports, miss arbiter, command engine, configuration copy), so idle power is 3.835 mW against 23.231 mW of workload power, 16.5% against the specification's 15% (idle-power report of r16).
     - serious, because the idle limit is a target of the specification
     - Root gates for the crossbar and response ports, for the miss arbiter and for the configuration copy, and the walker count and event registers moved behind the AXI and response gate (Grosseto-TLB plan, Clocking). The command fields load only at acceptance, so ``cmd_ack_tag`` holds the accepted tag (Grosseto-TLB interface, Command port).
     - wake run: a request on each port, every command kind, ring reads, writes and snapshots in the first cycle after 500 idle cycles, and a reset of each domain after an idle. Idle power on the routed layout (own script, README table).
   * - R18
     - Review of R17's gates. The first layout of the changed RTL, with the flow of r16, gives 139.6 ps of core-domain skew at SS against the specification's 60 ps. Bank 2's late flops hang on a fine gate that the leaf balance could not move, behind parents that the balance had loaded with up to 40 leaves.
     - serious, because the skew target is the specification's
     - The leaf balance moves a leaf up only where the parent net has at most 12 loads (Grosseto-TLB plan, Clocking; ``flow/cts.tcl``).
     - r18: 52.7 ps at SS and 31.5 ps at FF (own skew script), and the release run.
   * - R19
     - Review of R17's gates. The plan's row for the configuration gate named only a load request not yet acknowledged, while the enable also opens for the acknowledge's fall after the ring drops its request, so an assertion written from the plan would flag that edge.
     - minor, because the function is right and only the plan was incomplete
     - The plan's row names every load handshake step.
     - None needed beyond the bench's ring and resets runs, which pass.
   * - R20
     - Held port change as first proposed, round robin over walkers with entries searched as they stand. A walker ahead of the waiting one keeps taking joins from a ready port while the table refills, so three such walkers delay the waiting miss to 906 cycles against the proposed bound of 624, eight to 2,451, and with fills off one search never ends.
     - serious
     - Walkers are searched in passes, and only entries present at the start of a pass are answered in it (Grosseto-TLB plan, Held response ports). The bound is derived from two passes, B = 1,152 cycles at 56 walkers.
     - backpressure run with ``+held_port_rules`` (held-port phase, slowest miss 366 cycles) and held_port run (379 cycles), both against 1,152.
   * - R21
     - A search ended after three cycles without a find. A park that takes the send register in the cycle after a take stretches the gap, so the search ends with entries left and the held port's ready pattern sets how many rounds a walker waits.
     - serious
     - A search ends in the first cycle that finds nothing while the hold and send registers are empty.
     - backpressure and held_port runs with ``+held_port_rules``.
   * - R22
     - A response taken before a command's mark is parked with its stale bit clear. The Free phase and the drain both miss it, so the port can give a translation read before the command after the acknowledge.
     - serious
     - The mark sets the stale bit of the hold register, the send register and every park (Grosseto-TLB interface, Held response port, commands paragraph).
     - commands run with ``+held_port_rules`` (parked responses in and out of the command's scope) and the protocol model's ``MARK_RESPONSE_REGISTERS`` variant.
   * - R23
     - With the walker limit at 16, a held port with 24 outstanding misses takes every walker it may, the merge stalls and every other port's lookups stop at the miss credits.
     - serious
     - The interface requires a walker limit of at least L + 8 = 32 for the guarantee.
     - Stated in Grosseto-TLB interface and integration notes. No run sets the limit below 32 with a port held (listed in the testbench's weaknesses).
   * - R24
     - The requester limit as first worded can't be met, because a requester can't know in advance that it will stall.
     - minor
     - The limit holds at all times and counts hits too, and an L1 TLB crossbar that shares a port counts for all its L1 TLBs. The block does not enforce it, because counting would change the request ports' ready registers, which the ECO leaves as they are.
     - The bench keeps every requester at 24 outstanding during a hold.
   * - R25
     - A parked response that loads the send register leaves its port's last slot unprotected for one cycle, so it can go back to its park, up to seven times.
     - minor
     - No change: the lookup half stays as released. The bound allows for the moves, and a port that is ready in every cycle never parks.
     - held_port and backpressure runs; protocol model (no queue overflow).
   * - R26
     - Every command waits for a held port, whatever its scope, because the drain counts every queued response.
     - minor
     - Stated in the interface, with the rule that a driver must not make a port's release wait for an acknowledge.
     - commands run with ``+held_port_rules`` (command outside the held port's scope).
   * - R27
     - One port's walk responses leave at most one every three cycles, so walks joined several times from one port are answered more slowly.
     - minor
     - No change; the figures are measured and stated (Grosseto-TLB plan, Held response ports).
     - workload run (2.289 responses a cycle) and merge_storm run.
   * - R28
     - The first mask took the port of the entry being taken from the request select, a long path back into every match register.
     - minor
     - The cycle after any take finds nothing, so the mask uses registers only.
     - ECO sign-off timing.
   * - R29
     - The change needs about 300 flops against 101 spare flops, and its new clock sinks land where the derivative's skew has 2.8 ps of room.
     - minor
     - An all-layer ECO, with the skew checked on the placed patch before routing (Grosseto-TLB plan, Held response ports).
     - ``make ce-skew-placed`` and the own skew check on the ECO database.
   * - R30
     - Protocol model of the change: an acknowledge while a stale response waits in a park, when its entry was taken in the mark cycle and the walker freed before the Free phase looked.
     - serious
     - The same rule as R22.
     - Protocol model (walk responses model, ``MARK_RESPONSE_REGISTERS`` variant fails, design passes).
   * - R31
     - The memory answers every table read 100 cycles after its AR, and all four ports send a miss on a new 4 KB page (one table read a walk) in every cycle in which they are ready. The response search takes the lowest walker with requests to answer and visits about one walker every three cycles, while walkers 0 to 29 finish walks faster than that, so the requests of walkers 30 to 55 stay unanswered and those walkers stay allocated for as long as the load lasts. Misses of unbound VMIDs, and mixed traffic at that latency, starve the same way.
     - serious
     - The search takes the next walker in round robin after the one searched last. The fill pick, which also took the lowest walker, takes the next walker with a fill request after the one picked last, because lowest first can hold a fill back in the same way (Grosseto-TLB plan, Walk responses and response credits, and Fill path and slot arbitration).
     - miss_stream run (passes at commit 9e4eb54), sustained miss load with a 100-cycle memory, mapped and unbound VMIDs: every answer within 1,152 cycles of its last table read (2,304 of its acceptance when unbound). With the change the longest answers take 118 and 583 cycles, against 6,218 and 6,416 before.
   * - R32
     - A port takes no response. Seven hits hold its seven credits, a walk response takes the eighth slot, and two more wait in the send and hold registers with their walkers freed. A command in their scope is accepted after their leaves have changed. The two registers had their stale bits only from their walkers, so the Free phase did not wait for them and the drain counted only the queued responses. The acknowledge rose before the two responses were taken, and they then gave the old translations.
     - serious
     - The mark sets the stale bit of a valid hold and send register whatever its VMID, including a response taken in the mark cycle, so the Free phase waits until both are queued and the drain counts them (Grosseto-TLB plan, Command ordering).
     - commands run (passes at commit 9e4eb54), queued walk case with INV_ALL, INV_VMID, INV_VA and REBIND (fails before the change). Protocol model, released configuration of the walk response model: the design passes and the ``MARK_RESPONSE_REGISTERS`` variant fails.
   * - R33
     - ``rst_n`` and ``ring_rst_n`` fall in the same cycle, ``rst_n`` is released after 16 cycles and ``ring_rst_n`` after 100 ring cycles. The ring domain enters its reset 30 to 40 ns after ``ring_rst_n`` falls, after a core reset of minimum length has ended, and the core takes the load request still up from before. Its ports open about 800 cycles before ``ring_rst_n`` rises, with the configuration from before the ring reset, or from the holding registers without reset after power-up.
     - serious
     - ``ring_rst_n`` is synchronised into ``clk`` by two flops in ``u_core_cfg``, and no load is taken while it is low, so the ports open only after the ring has left reset and a load after it has completed (Grosseto-TLB plan, Resets).
     - resets_ring run (both resets in one cycle) and resets_core run (both resets from power-up, from a random start state), both passing at commit 9e4eb54: the ports open after the ring logic has left its reset (fail before the change).
   * - R34
     - With the ports open, ``rst_n`` falls in cycle f. In cycle f+4, the first cycle of the internal reset, every ``reqP_ready``, ``cmd_ready`` and ``axi_rready`` is still high, so a request, a command or an R beat can be accepted while the logic behind it is in reset.
     - minor
     - Each passes one AND gate with the internal reset after its register, as ``axi_arvalid`` does (Grosseto-TLB plan, Port timing).
     - resets_core, ring and wake runs (pass at commit 9e4eb54): every ready is checked low from the first cycle of the internal reset (fail before the change).
