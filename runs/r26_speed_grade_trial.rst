Speed grade trial at 800 ps (r26, r27)
======================================

The 1.25 GHz speed grade starts from release 1.0's RTL (d8fddc8) and flow, built in its own folder
on the kit update: the 93 banned cells are left out of synthesis and of every layout stage, and the
estimates and extraction use the raised capacitance. Both trials ran synthesis, floorplan in the
released outline, power grid, scan swap, global placement, scan stitching and the placement stage with
its repair, and were timed at SS with scan flops, clock gates, 5% OCV and 26 ps of uncertainty in the
functional mode (``make sg-place``, 4 to 8 threads).

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - synthesized cells
     - placed instances (taps left out)
     - utilization
     - SLVT share
     - WNS
     - TNS
   * - r26
     - LVT and RVT, default effort (the release's)
     - 75,109
     - 87,369
     - 62%
     - 8.2%
     - -87.9 ps
     - -13,542 ps
   * - r27
     - LVT, RVT and SLVT, high effort
     - 73,699
     - 93,625
     - 63%
     - 17.5%
     - -27.3 ps
     - -84 ps

r26: paths by class
-------------------

641 endpoints missed. Worst slack and number of endpoints by register group, read again from the
placed database in a session of its own (where the worst path read -94.0 ps against the stage's
-87.9 ps):

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - endpoints
   * - walker next state (``count``, ``fill_state``, ``stale``, ``state``, ``active``, ``faulted``), from another walker's ``faulted`` through the merge's join and allocate
     - -61.7 ps
     - 541
   * - SRAM read to the bank's result registers (``result_fault_q``, ``result_perm_q``)
     - -94.0 ps
     - 11
   * - request port head to crossbar grant (``grant_entry_q``)
     - -72.9 ps
     - 15
   * - internal reset to ``axi_arvalid`` (the AND that drops it in the first reset cycle)
     - -68.5 ps
     - 1
   * - PRT match to the walk response hold registers
     - -67.9 ps
     - 14
   * - response port output registers, command state
     - -28.7 ps
     - 22

The SRAM path shows the pattern of most of them: 240 ps of SRAM read (with its 10% derate), the
25-bit tag compare, then a weak buffer tree and long wires (an HB1xp67 placed as a slew buffer took
80 ps, INVx1 cells drove 9 to 12 fF in 68 to 91 ps). Synthesis had mapped the logic to LVT and RVT
only, leaving SLVT to repair, and reported the clock missed by 42 ps by its own estimate.

The fix
-------

Synthesis now takes SLVT beside LVT and RVT and runs at its higher effort for the speed grade
(``flow/speed_grade.mk``; the released configurations keep their settings). Its estimate went from
42 ps short to 12 ps short, with 1.9% fewer cells. After placement (r27) six endpoints miss:

.. code-block:: text

   u_lookup.g_port[3].u_req_port.head_valid_q  -> u_lookup.u_xbar.grant_entry_q[166]   -27.3
   cmd_ack_ready (input)                        -> u_walk.u_cmd.cmd_ready               -16.5
   u_lookup.g_port[2].u_rsp_port.hit_fault_q    -> u_lookup.fault_events_q[0]           -13.9
   u_lookup.u_xbar.writeback_pending_q[5]       -> u_lookup.u_xbar.read_slot_q[6]       -12.7
   u_core_reset.distribute[1]                   -> axi_arvalid (output)                  -9.2
   u_walk.g_walker[2].u_walker.active           -> u_walk.g_walker[32].u_walker.faulted  -5.0

That is within 5% of the period (40 ps) at placement, which the plan asks for before routing, so no
RTL change was made at this step and the speed grade went on to the clock tree and routing. The SLVT
share (17.5% of placed instances) stays under the specification's 28%.
