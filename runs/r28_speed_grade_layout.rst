Speed grade to GDS and its clock skew (r28)
===========================================

From the placement of r27 the speed grade went through the clock tree, routing, the post-route repair
stage, fill and the GDS merge (``make sg-finish``, 6 threads, about 10 minutes). The flow's own timing
after each stage, at SS with the kit update's capacitance, functional mode:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - placement
     - -27.3 ps
     - not timed
   * - clock tree, after its repair
     - -42.4 ps
     - +1.0 ps
   * - global and detailed routing
     - +40.8 ps
     - +10.1 ps
   * - post-route repair, final
     - +40.9 ps
     - +9.7 ps

The own skew check then failed at SS:

.. code-block:: text

   clock skew at ss: 82.8 ps over 20750 sinks (42 SRAM clock pins), mean latency 323.7 ps
     flops from 280.2 to 362.7 ps, SRAM clock pins from 305.3 to 363.0 ps
     earliest 280.2 ps at u_lookup.g_bank[0].u_bank.access_lookup_q$_DFF_P_/CLK
     latest   363.0 ps at u_lookup.g_bank[0].u_bank.g_way[1].u_sram.u_macro/clk
   FAIL  clock skew 82.8 ps is over 60 ps

20,467 of the 20,750 sinks lay between 310 and 340 ps. The tails were a few leaves: 22 bank-0
registers on one leaf buffer and two clock gates at 280 ps, and the walk cache's ``probe_ppn``,
``victim`` and ``sweep_hit`` leaves, one SRAM and a bank-7 gate at 356 to 363 ps. The tree stage
balances leaves on placement estimates, and these leaves had looked within its limits there.

Cause and fix
-------------

The balance had no view of the extracted wires. The flow's post-route stage now measures each leaf's
mean late arrival on the extracted parasitics first and gives every leaf driver whose sinks come more
than 12 ps before the mean one to three BUFx4 clock buffers (about 20 ps each), before its repair;
the changed clock nets are routed again with the repair's nets (``flow/clock_balance.tcl``, enabled
only for the speed grade, so the released databases are built as before).

A first version also moved late leaf drivers up one level. That overshot: three SRAM buffers came 75
ps earlier, a moved clock gate went from 22 ps late to 36 ps early, and the walk cache's leaves came
8 ps later under the extra load on their parent. Skew read 83.2 ps. Late leaves are now left alone,
and the early side is raised to meet them.

.. list-table::
   :header-rows: 1

   * - version
     - leaves changed
     - skew at SS
     - skew at FF
     - final setup
     - final hold
   * - no post-route balance
     - 0
     - 82.8 ps
     - not run
     - +40.9 ps
     - +9.7 ps
   * - buffer early, move late leaves up
     - 4 buffered, 5 moved
     - 83.2 ps
     - not run
     - +30.9 ps
     - +9.7 ps
   * - buffer early only
     - 28 leaves, 31 buffers
     - 53.4 ps
     - 36.5 ps
     - +40.7 ps
     - +9.7 ps

The SS skew keeps 6.6 ps of room under the specification's 60 ps, about what the released block
keeps. The late tail (the walk cache's leaves at 362.6 ps) is where more room would come from.
