Root gates, setup margins and the leaf balance (r18)
====================================================

r18 is the first layout of the RTL with the port, miss-queue and configuration root gates (d8fddc8), in the frozen outline, with the flow of 946a400. Three faults of r16 were traced before it, on the r16 database and on three trial runs of the old RTL, and each fix went into r18.

Setup
-----

The r16 sign-off path ran from ``rsp3_ready`` to ``u_lookup.g_port[3].u_rsp_port.out_q[38]`` with 9.6 ps. The pin sits at x = 279 um on the north edge, its input buffer below it, but the ready's decode (an AO21 and an OR3x4 driving 47 OAI322xp33 muxes of the output register) stood at y = 163 to 166 um, about 40 um south of the port strip, pulled there by the bank results that the same muxes select. The repair stopped there because the routed stages were repaired only to 5 ps (ECO stage) and 15 ps (global route), and the placement and tree stages to 0. With every setup repair aimed at 30 ps (40 ps on global routes, which extraction moves by up to 13 ps) a first trial gave 14.3 ps, on a new worst path from the walk engine to a walk-cache SRAM address. That path carried four hold buffers (HB1xp67 and HB4xp67, 283 ps together) on the net that also feeds the SRAM's other address bits. The hold repair is now bounded by the same setup margin, so it puts its buffers where they cost no setup below 30 ps. The second trial gave 49.3 ps in the flow.

.. code-block:: text

   r16  0.0096  rsp3_ready -> u_lookup.g_port[3].u_rsp_port.out_q[38]   (sign-off, SS)
   r18  0.0399  req3_valid -> u_lookup.g_port[3].u_req_port.ready_q    (sign-off, SS)

Skew
----

A trial that also moved late leaves behind fine gates and ran three balance rounds gave 98.1 ps of skew, because walk-cache SRAM feeds chosen before the balance came out 73 ps late once more leaves hung on their parents, so that change was dropped. On the new RTL the balance then moved 138 leaf drivers onto their parents, and the bank branches, whose parents took up to 40 loads, came out up to 168 ps late (191.0 ps of skew). A leaf now moves up only where the parent net has at most 12 loads, and the same tree gave 52.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - Setup WNS, sign-off slack group (func, SS)
     - 9.6 ps
     - 39.9 ps
   * - Hold WNS, sign-off slack group
     - 9.8 ps
     - 9.9 ps
   * - Skew at SS / FF (own script, flops and SRAM clock pins)
     - 58.8 / 49.9 ps
     - 52.7 / 31.5 ps
   * - Mean clock latency at SS
     - 278.0 ps
     - 314.7 ps
   * - SLVT share (own script)
     - 7.2% of 99,430 cells
     - 8.4% of 97,888 cells
   * - Hold buffers (tree, global route, ECO stage)
     - 1,452 + 150 in the ECO stage
     - 4,174, 4,948 and 373
   * - Idle power against workload power (own script, TT)
     - 16.5% (3.835 against 23.231 mW)
     - 4.3% (1.014 against 23.751 mW)
   * - Synthesized cells
     - 74,142
     - 74,031

In idle one root gate of 21 opens (the configuration gate at a snapshot step) and 113 fine gates see a clock, against 826 in r16. Of the 1.014 mW, 0.730 mW are clock buffers between the root and the fence of gates.

The flow ran from synthesis to GDS in about 5 minutes at 8 threads. The sign-off figures come from ``signoff run --only slack,electrical`` (both groups passed, 36 and 13 items), and the whole run on this layout is recorded with the release run. The skew's late end is still a bank branch (``u_lookup.g_bank[6].u_bank.scope_tag_q[0]`` at 348.7 ps), which leaves 7.3 ps to the 60 ps target at SS.
