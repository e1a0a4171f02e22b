Sign-off of the frozen RTL in both modes (r16)
==============================================

r16 is the layout of the frozen RTL (65b2ef4) in the frozen outline, with the skew balance after the clock tree and the ECO stage on the routed database that r15 called for. The flow ran from synthesis to GDS in about 3 minutes at 8 threads. The first whole sign-off run on it (38 minutes) passed 26 checks and stopped in power and IR on a configuration error, because the workload run was named without its seed. With the name mended, a second whole run with ``--record`` (32 minutes) gave SIGNOFF PASS and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS grosseto_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power check counts the workload from 5,886 to 11,100 ns, the sustained window that the bench prints, and reads 189.8 mW with the specification's macro powers. Static IR drop is 2.80% on VDD and 2.58% on VSS (limit 3%), worst at the VMID attribute macro in the spine. The DRC deck ran on 135 of the die's 672 windows, as sign-off draws them.

ECO stage
---------

The repair on global routes left hold at -1.1 ps at FF once the wires were extracted (``u_walk.u_axi_master.beat_data[89]/D``, an AXI read data input). The ECO stage extracts the routed database, repairs slew, setup and hold on those wires, destroys the wires of the 2,848 nets whose pins changed and routes them again. It inserted 1,452 hold buffers with the scan enable free and 150 more with it held at 0, and the router ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Setup WNS, sign-off (func, SS)
     - 28.0 ps
     - 9.6 ps
   * - Hold WNS, sign-off
     - -0.0003 ps
     - 9.8 ps
   * - Slew misses
     - 1
     - 0
   * - Skew at SS / FF (own script)
     - 64.3 ps / not run
     - 58.8 / 49.9 ps
   * - SLVT share (own script)
     - not run
     - 7.2%
   * - Cell area, sign-off
     - 13,944 um2
     - 14,238 um2
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Idle power against workload (own script)
     - 16.5% (on this layout's copy before the ECO)
     - 16.5%

Setup slack fell from 28 ps to 9.6 ps. The worst path is now ``rsp3_ready`` to ``u_lookup.g_port[3].u_rsp_port.out_q[38]``, an input with the specification's 390 ps port budget. The cause of the loss was not traced. The plan keeps about 30 ps of setup slack for the late kit update. That margin is not held here, and the update's ECO will have to recover it.

Idle power
----------

Idle standard-cell power is 3.835 mW against 23.231 mW in the workload, 16.5% against the specification's 15%. Every root gate is closed in the idle window, but 2.47 mW is drawn by clock buffers that stay on the ungated branch. That branch reaches the clock pins of 826 clock gates inferred by synthesis and about 900 flops that are not behind any root gate: the crossbar (139 clocked), the request and response ports (116), the command engine (all 110), the miss arbiter (81) and the configuration copy (112). Meeting the limit needs about 0.35 mW less. A root gate for the command engine and one for the port, crossbar and miss-arbiter control would take those flops and gate clocks off the ungated branch. That is an RTL change after freeze, and it was not made in this run.

Not run
-------

The own checks (floorplan, equivalence, scan shift, four-state reset, skew, SLVT share, idle power) were each run on this layout, in CI or by make, but ``make signoff`` was not run from a clean checkout in one piece. Gate-level simulation with delays was not run.
