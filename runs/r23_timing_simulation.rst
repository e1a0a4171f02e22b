Timing simulation of both databases (r23)
=========================================

r23 is the first timing simulation of the routed netlists: ``make gls`` on the frozen block and ``make gls-eco`` on the ECO database, with the scripts of 16d26d7, on the databases and views of the release runs r21 and r22 (e929184; the netlists and SPEF of those views, the SDF and clock arrivals written from them by ``make views``). The method and the verdict rules are in Grosseto-TLB testbench (Timing simulation of the routed netlists). Each database took about 8 minutes for its 24 runs, at 6 runs of 2 threads.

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

Results
-------

.. list-table::
   :header-rows: 1

   * - Database, corner (delays)
     - Runs passing
     - Violations on synchroniser first stages after reset, a run
     - Elsewhere after reset
     - Start-up violations, not judged
   * - Frozen, SS (maximum)
     - 12 of 12
     - 4 to 145
     - 0
     - 1,714
   * - Frozen, FF (minimum)
     - 11 of 12
     - 0 to 89
     - 0
     - 977
   * - ECO, SS (maximum)
     - 12 of 12
     - 4 to 139
     - 0
     - 1,791
   * - ECO, FF (minimum)
     - 11 of 12
     - 0 to 81
     - 0
     - 1,001

Every run printed the same counts of responses, table reads and commands as the RTL runs, except the failing one. The most violations on synchroniser first stages come in the ``commands`` and ``resets_core`` runs, whose traffic crosses between the two clocks most.

The failing run is ``resets_ring`` (``+seed=17 +ring_ns=13.7``) at FF, on both databases. From edge 281 on, when the ports should open, ``axi_rready``, the request ports' ready outputs and ``cmd_ready`` are unknown. Tracing the frozen block's run back through a dump of every net: the ring domain's load request register became unknown 24 ps after time 0, while its clock net was still unknown; the ring reset cleared it only after about 60 ns (ring clock 13.7 ns), and before that the unknown passed the load-request synchroniser and reached the core's load acknowledge at 21.3 ns, after the core reset had been released at 17.6 ns. That register is clocked through the configuration root gate, whose enable is the difference between it and the synchronised request, so its clock stays unknown and so does it. With known start values the loop settles, as the RTL runs and the sign-off command's two-state runs of both netlists show. The run is kept failing as a listed miss (Grosseto-TLB testbench, Listed misses); no seed was changed.

``make gls-selftest`` failed as it must on a ``hit_stream`` run at SS with a 700 ps clock (12 timing checks violated after reset, while the bench passed) and on a missing timing-check report.

Not run here: a timing simulation of the shift mode, and one with timing checks that turn registers unknown.
