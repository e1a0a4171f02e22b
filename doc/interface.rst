Grosseto-TLB interface
======================

Grosseto-TLB translates the GPU's virtual pages to physical pages for every L1 TLB. Requests arrive on four request ports, are looked up in eight banks of 1,024 entries, and are answered on four response ports. A miss is walked through a four-level page table that is read over an AXI4 read master. A command port invalidates entries and rebinds a VMID to a new page-table base, and a 16-bit register ring carries configuration and status. This document gives what is seen at the ports and registers. Sizes and pipeline stages are derived in the Grosseto-TLB plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 869 ps (1.15 GHz). Every port except the ring is synchronous to its rising edge.
   * - ``ring_clk``
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, synchronous to ``clk``. It must stay low for at least 16 ``clk`` cycles.
   * - ``ring_rst_n``
     - Ring reset, active low, synchronous to ``ring_clk``. It must stay low for at least 8 ``ring_clk`` cycles.

Each reset is synchronised in its own domain by two flip-flops and then distributed through two register stages, so the logic enters reset 4 cycles after the reset input falls and leaves it 4 cycles after the input rises. The reset also opens every clock gate. The 16-cycle minimum of ``rst_n`` is the 4 cycles that the reset takes to reach the AXI master, plus up to 11 cycles of the memory hub's own reset latency, plus one cycle. The memory hub must be reset by the same ``rst_n``, so that no read issued before a core reset returns after it.

Core reset alone (``rst_n``)
  Every core register is cleared, every walk is abandoned, and every request not yet answered is dropped without a response. A command in progress is abandoned without an acknowledge, and a pending acknowledge and every queued response are withdrawn. ``axi_arvalid``, ``axi_rready``, ``cmd_ready`` and every ``reqP_ready`` are low from the first cycle of the internal reset. The configuration registers live in the ring domain and keep their values. After the reset ends, the core clears every TLB entry, every walk-cache entry and every VMID binding by an initial sweep of 256 cycles, and loads its copy of the configuration over the ring domain's handshake. ``cmd_ready``, every ``reqP_ready`` and ``axi_rready`` stay low until both have finished. The status counters restart from zero.

Ring reset alone (``ring_rst_n``)
  The configuration registers return to their reset values, and a configuration load is started after the reset ends, so the core's copy takes the reset values too. Words on the ring during the reset are dropped. The core keeps running, and its ports stay open. Until the new load completes, the core works with the configuration it had.

Both resets together
  The core takes no configuration load while ``ring_rst_n`` is low and waits for the first load after its own reset, so its ports open only after the ring has left reset and a load after that has completed, however the two resets overlap, from power-up too.

Request ports
-------------

There are four request ports (P = 0 to 3), each a valid and ready handshake. A request is accepted in a cycle where ``reqP_valid`` and ``reqP_ready`` are both high. ``reqP_ready`` comes from a register, gated only by the internal reset, so it never depends on ``reqP_valid`` in the same cycle. A port accepts up to one request per cycle. A requester may lower ``reqP_valid`` or change the request's fields in any cycle in which the request is not accepted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``reqP_valid``
     - 1
     - Request valid.
   * - ``reqP_ready``
     - 1
     - The port can take a request this cycle.
   * - ``reqP_vmid``
     - 6
     - Virtual machine ID of the address space.
   * - ``reqP_vpn``
     - 36
     - Virtual page number, bits 47 to 12 of the virtual address.
   * - ``reqP_rid``
     - 12
     - Requester ID. It is returned with the response and is not interpreted.
   * - ``reqP_type``
     - 2
     - Access type: 0 read, 1 write, 2 execute, 3 prefetch (checked as a read).

Response ports
--------------

There are four response ports (P = 0 to 3). Every accepted request gets exactly one response, on the port that accepted it. A response is taken in a cycle where ``rspP_valid`` and ``rspP_ready`` are both high. ``rspP_valid`` and the fields come from a register and stay stable until taken.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``rspP_valid``
     - 1
     - Response valid.
   * - ``rspP_ready``
     - 1
     - The requester takes the response.
   * - ``rspP_rid``
     - 12
     - Requester ID of the request.
   * - ``rspP_ppn``
     - 28
     - Physical page number of the 4 KB page that holds the virtual page. Zero unless the status is 0 or 1.
   * - ``rspP_size``
     - 2
     - Size of the page in the page table: 0 4 KB, 1 2 MB, 2 1 GB. Zero unless the status is 0 or 1.
   * - ``rspP_perm``
     - 2
     - Permissions of the page: bit 0 write allowed, bit 1 execute allowed. Reads are allowed on every valid page. Zero unless the status is 0 or 1.
   * - ``rspP_status``
     - 2
     - 0 OK, 1 permission fault, 2 translation fault, 3 bus error.

The status is 1 when the page is valid but the access type is not allowed (a write without bit 0, an execute without bit 1). The status is 2 when the VMID is not bound, when a page-table entry on the walk is not valid, or when a 3-level VMID is given a VPN whose bits 35 to 27 are not zero. The status is 3 when a table read returns a response other than OKAY.

On one port, hits are answered in the order in which the requests were accepted. A response to a miss may come before or after any other response of the same port.

Miss answer time. While every response port takes a response in every cycle and fills are on, a request that misses is answered with ``rspP_valid`` high no later than B cycles after the handshake of the last table read of its walk (the R beat), whatever the other walks do, where B = 6 x (``WALKERS`` + 2 x ``WALKERS``) + 144, 1,152 cycles at 56 walkers, as under Held response port. A request of an unbound VMID, which reads no table, is answered within 2 x B cycles of its acceptance.

Hit latency. A request that hits is answered with ``rspP_valid`` first high 7 cycles after the cycle in which it was accepted, when its bank was granted to it at once and its response queue was empty. This equals the specification's limit. A port that sends one request per cycle to banks that no other port uses gets one response per cycle, so four ports reach four hits per cycle.

Translation entries
-------------------

Bank b (0 to 7) holds the pages whose VPN bits 2 to 0 equal b, in set VPN bits 10 to 3, in four ways. An entry holds a valid bit, the VMID, the VPN bits 35 to 11, the page size, the PPN and the permissions. Large pages are stored per 4 KB page, so a request hits only an entry of its own VMID and its own exact VPN, and the PPN returned is that of its 4 KB page (the leaf's PPN with the VPN's low bits filled in: bits 8 to 0 for a 2 MB page, bits 17 to 0 for a 1 GB page).

Several ways of one set can hold the same page, because a request that missed while a walk for its page was finishing can start a second walk of that page. A lookup then uses the lowest-numbered matching way, and a sweep removes every match. A fill writes the first way that was invalid when the walk's first request looked up its set, or else the bank's round-robin way. The round-robin way is 0 after a core reset and advances by one at every lookup in the bank that misses a set whose four ways are valid. Such a miss takes the value before the advance.

Page-table walk
---------------

A miss is compared with every walk in progress. It joins a walk of the same VMID and VPN that has not ended in a fault and is not stale (see Commands), or else allocates the lowest-numbered free walker that WALKER_LIMIT allows. There are ``WALKERS`` walkers (56, set in the package ``tlb_pkg``), and the pending-request table holds twice as many requests in all. The walk reads the VMID table, looks up the walk cache, and then reads one page-table entry for each level that the walk cache did not supply.

VMID table. Each of the 64 VMIDs has a base (the PPN of its top-level table, 28 bits) and attributes (21 bits), written by REBIND.

.. list-table::
   :header-rows: 1

   * - Attribute bits
     - Field
     - Description
   * - 0
     - valid
     - The VMID is bound. A request of an unbound VMID gets status 2 without a table read.
   * - 1
     - depth
     - 0: four levels, starting at level 0 with VPN bits 35 to 27. 1: three levels, starting at level 1; VPN bits 35 to 27 must then be zero.
   * - 5 to 2
     - cache
     - Value of ``axi_arcache`` for this VMID's table reads.
   * - 8 to 6
     - prot
     - Value of ``axi_arprot`` for this VMID's table reads.
   * - 20 to 9
     - reserved
     - Stored and ignored.

Levels and indices. Level 0 is indexed by VPN bits 35 to 27, level 1 by bits 26 to 18, level 2 by bits 17 to 9 and level 3 by bits 8 to 0. The entry at level L is read from address ``{table_ppn, index_L, 3'b000}`` (40 bits), where ``table_ppn`` is the base for the first level and the PPN of the previous level's entry after that.

Page-table entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - valid
     - The entry is valid. An invalid entry ends the walk with status 2.
   * - 1
     - leaf
     - At level 1 the entry maps a 1 GB page, at level 2 a 2 MB page. Ignored at level 3, where every valid entry maps a 4 KB page. A leaf at level 0 ends the walk with status 2.
   * - 2
     - write
     - Write allowed (leaf only).
   * - 3
     - execute
     - Execute allowed (leaf only).
   * - 39 to 12
     - ppn
     - Next table's PPN, or the page's PPN for a leaf. A 2 MB leaf uses bits 39 to 21 and a 1 GB leaf bits 39 to 30; lower bits are ignored.
   * - others
     - reserved
     - Ignored.

Walk cache. Two banks of 4 ways by 128 sets hold pointers to level 1, 2 and 3 tables, filled from the intermediate entries of each walk that is not stale. A walk looks up the pointer to its deepest table first (level 3, tagged by VMID and VPN bits 35 to 9), then level 2 (bits 35 to 18), then level 1 (bits 35 to 27), and reads the tables below the deepest hit. Configuration can turn the walk cache off (CTRL bit 0).

A pointer is held in the bank given by the lowest bit of its tag (VPN bit 9, 18 or 27), in the set given by the next seven tag bits with the VMID XORed into set bits 5 to 0. A fill writes a way of its own set only, the way named by a round-robin counter of its bank, so four fills in a row to one bank use four different ways. A pointer is removed only by a sweep whose scope holds it, by a later fill of its own set into its way, or by a core reset. A walk whose level-3 pointer is present therefore reads exactly one entry, and one whose deepest pointer present is for level 2 or level 1 reads two or three. A probe that meets a fill in its bank or a sweep counts as a miss, and no pointer of any VMID is filled from the acceptance of a command until its sweeps have ended, so a walk can read more entries while other walks fill the walk cache or a command runs.

A walk that ends with a valid leaf fills the bank (unless configuration turns fills off, CTRL bit 1) and answers every request joined to it, each with its own permission check. A walk that ends in a fault (status 2 or 3) fills no bank entry and answers every request joined to it with that status. The valid pointers that it read before the fault are filled into the walk cache as for any walk that is not stale. A miss accepted in or after the cycle of the R beat that ends a walk in a fault never joins that walk and walks the page again. One accepted earlier may join it and then gets the fault. A walker is free again when its fill has been written or dropped and every joined request has been answered.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Value
   * - ``axi_arvalid``, ``axi_arready``
     - 1
     - Handshake. ``axi_arvalid`` is low from the first cycle of the internal core reset (4 cycles after ``rst_n`` falls).
   * - ``axi_araddr``
     - 40
     - Address of the page-table entry, 8-byte aligned.
   * - ``axi_arid``
     - 6
     - Index of the walker (0 to ``WALKERS`` - 1).
   * - ``axi_arlen``
     - 8
     - 0 (one beat).
   * - ``axi_arsize``
     - 3
     - 3 (8 bytes).
   * - ``axi_arburst``
     - 2
     - 1 (INCR).
   * - ``axi_arcache``, ``axi_arprot``
     - 4, 3
     - From the VMID's attributes.
   * - ``axi_rvalid``, ``axi_rready``
     - 1
     - Handshake. ``axi_rready`` is low from the first cycle of the internal core reset until the core's ports open after it, and then high.
   * - ``axi_rdata``
     - 128
     - The entry is bits 63 to 0 when address bit 3 is 0, and bits 127 to 64 when it is 1.
   * - ``axi_rid``
     - 6
     - Walker index. Beats of different IDs may return in any order.
   * - ``axi_rresp``
     - 2
     - Anything but 0 (OKAY) ends the walk with status 3.
   * - ``axi_rlast``
     - 1
     - Expected high. It is not checked.

Each walker has at most one read outstanding. Walkers with a read to issue are served round robin.

Commands
--------

A command is accepted in a cycle where ``cmd_valid`` and ``cmd_ready`` are both high. One command runs at a time, and ``cmd_ready`` stays low from acceptance until the command's acknowledge has been taken. The acknowledge is taken in a cycle where ``cmd_ack_valid`` and ``cmd_ack_ready`` are both high, and carries the command's tag. ``cmd_ack_tag`` holds the tag of the last accepted command and is defined only while ``cmd_ack_valid`` is high. A driver may lower ``cmd_valid`` or change the command's fields in any cycle in which the command is not accepted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``cmd_op``
     - 2
     - 0 INV_ALL, 1 INV_VMID, 2 INV_VA, 3 REBIND.
   * - ``cmd_tag``
     - 8
     - Returned on ``cmd_ack_tag``.
   * - ``cmd_vmid``
     - 6
     - VMID of INV_VMID, INV_VA and REBIND.
   * - ``cmd_arg``
     - 64
     - INV_VA: bits 35 to 0 are the VPN. REBIND: bits 27 to 0 are the base, bits 48 to 28 the attributes. Other bits are ignored.

Scope. INV_ALL covers every entry. INV_VMID and REBIND cover every entry of the VMID. INV_VA covers the entries of the VMID whose page, at its own size, holds the VPN, and the walk-cache pointers of the VMID on the path to that VPN.

Order. In the cycle after acceptance, every active walk in the command's VMID (every walk for INV_ALL) becomes stale, and a REBIND writes the VMID table. A stale walk answers the requests already joined to it, takes no new join and fills neither the banks nor the walk cache. Until the sweeps below have ended, every walk allocated in the command's VMID (every walk for INV_ALL) is stale from the start. Every set of the eight banks and of both walk-cache banks is then swept, removing the entries in scope.

``cmd_ack_valid`` rises when all three have happened, in this order: every set has been swept, every stale walk has answered its requests and been freed, and then every hit of a lookup granted up to that point and every response then in a response queue has been taken by its requester. A request still waiting in its request port at that point is looked up after the sweeps and receives the new translation. Back-pressure on ``cmd_ack_ready`` delays only the acknowledge and the next command.

Guarantees, within the command's scope:

- After the acknowledge, no entry and no walk-cache pointer derived from a table read made before the command's acceptance exists.
- A request accepted after the acknowledge never receives a translation derived from a table read made before the command's acceptance.
- No response derived from such a read is given after the acknowledge.
- A request accepted between the acceptance and the acknowledge may receive the old or the new translation.

So a driver may change page tables and then free or reuse the old table pages once the acknowledge has been seen.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Words are 16 bits, qualified by a valid bit. A transaction is two words on consecutive cycles: a header and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - 15 to 12
     - node
     - Node address. This block answers to node 3.
   * - 11
     - write
     - 1 write, 0 read.
   * - 10
     - done
     - Set by the addressed node.
   * - 9 to 8
     - reserved
     - Passed unchanged.
   * - 7 to 0
     - address
     - Register address.

Every word is passed from ``ring_in`` to ``ring_out`` two ``ring_clk`` cycles later. A word that is not the header of a transaction to node 3 with done clear, nor the data word after one, is passed unchanged. For a transaction to node 3 with done clear, the node sets done in the header. A write then updates the register with the data word and passes the data word unchanged. A read replaces the data word with the register's value. A write to a read-only or unused address changes nothing, and a read of an unused address returns 0. A word in the cycle in which ``ring_rst_n`` is first low, or in the 2 cycles after, may be passed or dropped, and one arriving later while it is low is dropped. A word in the cycle in which ``ring_rst_n`` is first high, or in the 3 cycles after, is dropped too, and later words are processed. A data word whose header was dropped is taken as a header.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - read
     - 0x7410
     - Block identifier.
   * - 0x01
     - CTRL
     - read, write
     - 0x0003
     - Bit 0 walk cache enable, bit 1 fill enable. Other bits read 0.
   * - 0x02
     - WALKER_LIMIT
     - read, write
     - ``WALKERS``
     - Bits 5 to 0, the walker limit N: only walkers 0 to N-1 are allocated. 0 and values over ``WALKERS`` mean ``WALKERS``. Other bits read 0.
   * - 0x08
     - STATUS
     - read
     - snapshot
     - Bit 0 core ports open, bit 1 command in progress (from the command's acceptance until its acknowledge has been taken), bits 13 to 8 walkers allocated. Other bits read 0.
   * - 0x09
     - HITS
     - read
     - snapshot
     - Requests whose lookup hit, permission faults included, since the core reset, modulo 65536.
   * - 0x0A
     - MISSES
     - read
     - snapshot
     - Requests whose lookup missed, since the core reset, modulo 65536.
   * - 0x0B
     - WALKS
     - read
     - snapshot
     - Walkers allocated since the core reset, modulo 65536.
   * - 0x0C
     - FAULTS
     - read
     - snapshot
     - Responses with a status other than 0 since the core reset, modulo 65536.
   * - 0x0D
     - SNAPSHOTS
     - read
     - snapshot
     - Snapshots taken since the core reset, modulo 65536.

Configuration reaches the core by a load: the ring domain copies CTRL and WALKER_LIMIT into holding registers that have no reset, and the core captures them through a request and acknowledge handshake. A load is started after every ring reset, after every write to CTRL or WALKER_LIMIT, and whenever the core asks for one after its own reset. A new value takes effect in the core within 12 ``ring_clk`` cycles of the write's data word leaving the node. A change of WALKER_LIMIT affects only later allocations, so a walk already running on a walker at or above a new limit finishes. A change of CTRL affects only later walks.

Snapshot registers hold the core's status and counters. The core takes a new snapshot whenever the previous one has been captured by the ring domain, so a read never waits for the core. It returns values that the core held at most 16 ``ring_clk`` cycles before the read's data word reached the node on ``ring_in``. Every accepted request is counted once, in HITS when its lookup hits and in MISSES otherwise. It is counted 8 ``clk`` cycles after the cycle in which it was accepted when its bank was granted to it at once, and later by the cycles that it waited in its request port. After a core reset, the snapshot registers keep their last values until the first new snapshot is captured. After a ring reset they read 0 until the first capture after it, which can be older than 16 cycles because the core's request may have waited through the reset. SNAPSHOTS counts the snapshot that carries it, so the first snapshot after a core reset reads 1. WALKER_LIMIT reads back the 6 bits as written, 0 and values over ``WALKERS`` included.

Scan
----

``scan_en`` high shifts every scan chain by one bit per clock edge, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``ring_clk``. In functional operation ``scan_en`` must be low. The SRAMs are not on the chains.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The same page requested on several ports in one cycle
     - Every request gets one response with the same translation (if the page table does not change). The ports are granted the bank in round-robin order. How many walks are made is free.
   * - Several requests to one bank in one cycle
     - Each cycle one of them is granted, round robin over the ports. The others wait in their request port.
   * - A miss meets a walk of its page
     - It joins the walk if the walk is not stale and has not ended in a fault, up to the walker being freed. Otherwise it allocates a walker. A miss accepted before the cycle of the R beat that ends the walk in a fault may still join it (see Page-table walk).
   * - A lookup and a fill on one set
     - A lookup granted after the fill's slot sees the filled entry. One granted before misses and joins the walk, or starts a new one if the walker has been freed.
   * - A lookup and a sweep on one set
     - Before the acknowledge the lookup may hit an entry that the sweep then removes.
   * - A fill and a sweep on one set
     - A fill granted between the sweep's read and write-back of that set may be removed by the write-back, which costs a later miss and never gives a wrong translation.
   * - A command against hits
     - Hits to requests accepted before the acknowledge may carry the old translation. Every such response has been taken before the acknowledge.
   * - A command against merges
     - A miss in scope that reaches the merge after the cycle following the command's acceptance never joins a walk that was active at the acceptance. A walk that such a miss allocates before the sweeps end fills nothing.
   * - A command against in-flight walk returns
     - A stale walk's read return is used only to answer its joined requests. Its fill is dropped when its slot is granted.
   * - Two table reads return out of order
     - Each beat is matched to its walker by ``axi_rid``.
   * - A core reset against traffic
     - Unanswered requests are dropped without a response, and unanswered reads are abandoned (the hub is reset with ``rst_n``). The ports open after the initial sweep and the first configuration load.
   * - A core reset against a command
     - The command is abandoned without an acknowledge. The driver must send it again after the ports open.
   * - A ring reset against a configuration load
     - The core captures holding registers that do not change during the handshake, so its copy is either the old or the new configuration. A new load follows the reset.
   * - A ring read against a core reset
     - The read returns the last captured snapshot.

Held response port (compact derivative's ECO database)
------------------------------------------------------

This section applies only to the compact derivative's ECO database (configuration ``grosseto_tlb_compact_eco``). The four released configurations keep the behaviour given above, in which a walk response waits for its port and holds back the walk responses of every other port while it waits.

A response port is held when ``rspP_ready`` stays low, for any number of cycles. While one port is held, the ports that stay ready are served as if it were not:

* Their hits are answered as given under Response ports, with the same latency and throughput.
* Each of their misses, including one that joined a walk started by a request of the held port, is answered with ``rspQ_valid`` high no later than B cycles after the handshake of the last table read of its walk (the R beat), where B = 6 x (``WALKERS`` + 2 x ``WALKERS``) + 144, 1,152 cycles at 56 walkers. The bound holds when every port other than the held one takes a response in every cycle and every requester keeps to the limit below. It does not depend on how long the held port stays held.

B is a worst case over every mix of traffic. With one table read per walk and few joins, a miss is answered within a few tens of cycles of its R beat, as in the released configurations.

When the held port takes responses again, its waiting responses follow in the order given under Response ports.

Commands keep their order rules. Every walk response that has left the PRT but is not yet in its response queue counts as stale for a command, whatever its VMID, and every response in a queue counts for the drain. So while a port is held with a full queue, a command of any scope is acknowledged only after the held port has taken enough responses, and ``cmd_ready`` stays low meanwhile. A driver must not make the release of a held port wait for a command's acknowledge.

Requester limit. The ports share the walkers, the PRT and the miss queues, and the block does not limit what one port takes of them. Every requester must keep at most L = 24 requests outstanding on its port at all times, where a request is outstanding from its acceptance until its response is taken, hits included. A requester can't know when it will be held, so the limit can't wait for the hold. Where several L1 TLBs share a port, the L1 TLB crossbar must count for them together. With the limit a held port occupies at most 24 walkers, 24 PRT entries and 24 miss-queue entries. The walker limit in the configuration registers must be at least L + 8 = 32, so that the other ports keep at least 8 walkers. A requester that breaks the limit, or a walker limit below 32, can stall the misses and then the hits of every port until the held port takes responses again.
