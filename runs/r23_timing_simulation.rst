Timing simulation of both databases (r23)
=========================================

r23 is the first timing simulation of the routed netlists: ``make gls`` on the frozen block and ``make gls-eco`` on the ECO database, on the databases and views of the release runs r21 and r22 (e929184: the netlists and SPEF of those views, and the SDF and clock arrivals written from them by ``make views``). The method and the verdict rules are in Grosseto-TLB testbench (Timing simulation of the routed netlists). Each database took about 7 to 8 minutes for its 24 runs, at 6 runs of 2 threads.

Mean clock arrival at the registers, which the wrapper puts ahead of the bench's clocks:

.. list-table::
   :header-rows: 1

   * - Database, corner
     - ``clk`` (20,750 sinks)
     - ``ring_clk`` (162 sinks)
   * - Frozen, SS
     - 314.7 ps
     - 142.7 ps
   * - Frozen, FF
     - 193.0 ps
     - 81.2 ps
   * - ECO, SS
     - 326.3 ps
     - 147.0 ps
   * - ECO, FF
     - 199.7 ps
     - 83.3 ps

First form of the wrapper (16d26d7)
-----------------------------------

The wrapper of 16d26d7 started the clock tree together with the clock copies at time 0 and left the SRAM models unknown, and its verdict did not judge violations before the first releases of both resets. 23 of the 24 runs passed on each database. The ``resets_ring`` run (``+seed=17 +ring_ns=13.7``) failed at FF on both, with ``axi_rready``, the request ports' ready outputs and ``cmd_ready`` unknown from edge 281, when the ports should open.

A dump of every net of the frozen block's run showed the cause: the ring domain's load request register became unknown 24 ps after time 0, while its clock net was still unknown; the ring reset cleared it only after about 60 ns (ring clock 13.7 ns), and before that the unknown passed the load-request synchroniser and reached the core's load acknowledge at 21.3 ns, after the core reset had been released at 17.6 ns. That register is clocked through the configuration root gate, whose enable is its difference from the synchronised request, so the gated clock and the register stayed unknown for good. Registers start at 0 or 1 at power-up, and the RTL runs and the sign-off command's two-state runs of both netlists pass the same run.

A clock tree held at 0 until the first edge removed that unknown, and the ``resets_ring`` run then passed at FF; but every run at SS failed at edge 2 with response fields unknown while the random valid bit was set. The first clock edge reached the registers about 0.45 ns after time 0 and took logic that had not yet settled from the random start (a response port's head pointer took unknown data 5 ps before its input settled). Drawing the SRAM words at random changed nothing there. Holding the clock tree at 0 through the first core clock cycle, as a block does whose logic settles before its clock starts, removed it, and no timing-check violation was left before the reset releases, so the verdict now judges the whole report.

Final form (68c506d; the scan shift from a894416 and 21158f8)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Database, corner (delays)
     - Runs passing
     - Violations on synchroniser first stages, a run
     - Violations elsewhere
   * - Frozen, SS (maximum)
     - 12 of 12
     - 4 to 145
     - 0
   * - Frozen, FF (minimum)
     - 12 of 12
     - 3 to 89
     - 0
   * - ECO, SS (maximum)
     - 12 of 12
     - 4 to 139
     - 0
   * - ECO, FF (minimum)
     - 12 of 12
     - 2 to 81
     - 0

Every passing run printed the same counts of responses, table reads and commands as the RTL runs of ``make bench``. The most violations on synchroniser first stages come in the ``commands`` and ``resets_core`` runs, whose traffic crosses between the two clocks most.

A second run of ``make gls`` and ``make gls-eco`` with the scan shift bench added (4 runs at a time, beside another build) repeated every verdict and count above, and the scan shift passed at both corners on both databases: every chain shifted its sequence with scan outputs and chain flops as expected. Judged from the first clock edge at 5 ns, its only timing-check violations were 314 on synchroniser first stages in the frozen block at FF; 10,443 to 10,987 violations before that edge, while the clock nets settled from unknown, were counted apart.

``make gls-selftest`` failed as it must on a ``hit_stream`` run at SS with a 700 ps clock (12 timing checks violated off the synchronisers, while the bench passed) and on a missing timing-check report.

Not run here: a timing simulation with timing checks that turn registers unknown.
