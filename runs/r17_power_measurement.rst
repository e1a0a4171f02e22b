Power measurement: sign-off against the idle-power script (r17)
===============================================================

The sign-off power check read 189.8 mW on the r16 layout, and the project's idle-power script read 23.2 mW of standard-cell power for the same workload. Taking the specification's 59.8 mW for the 42 SRAMs off the first figure leaves 130 mW, which would put the script low by a factor of 5.6. r17 traces the difference on the r16 reports. No layout or simulation was run again.

Both measure the same thing. Each reads the final netlist with its extracted parasitics at the typical corner, with the activity of the same bench run (``test=workload``, seed 11) over the same window (5,886 to 11,100 ns, which the run prints as ``workload_from_ns`` and ``workload_to_ns``). Sign-off annotated all 383,063 pins from its own simulation, the script all pins from the simulator's activity file of the netlist.

The difference is in the SRAMs. Sign-off counts each macro twice: once with the internal and leakage power of its Liberty view, and once more with the specification's figure, which the locked limits give as ``power.macro_mw`` and which sign-off adds to each instance. Its own instance list (``power/instances.tsv``) holds 130.0 mW, of which 107.0 mW are the 42 macros' Liberty power (2.86 mW per 256x64 and 1.12 mW per 128x64, almost all internal power on the clock pin, whether or not the SRAM is selected). The 59.8 mW of ``macro_mw`` come on top:

.. list-table::
   :header-rows: 1

   * - Part (mW, TT, workload window)
     - Sign-off
     - Idle-power script
   * - Clock network
     - 11.58
     - 11.71
   * - Sequential
     - 7.31
     - 7.34
   * - Combinational
     - 4.11
     - 4.18
   * - Standard cells
     - 23.01
     - 23.23
   * - SRAMs, Liberty power
     - 107.01
     - left out
   * - SRAMs, the specification's figures added
     - 59.80
     - left out
   * - Total
     - 189.81
     - 23.23

The standard-cell figures agree within 1.0%, and each part within 1.5%. The small rest comes from the two simulations, which start from different random register states and are not run by the same simulator. Neither measurement is wrong, so the idle-power script is left as it is, and its ratio over 23.2 mW is the specification's ratio of standard-cell power.

One consequence is noted for the IR analysis. The specification tells IR analysis to assume 1.6, 1.0 and 0.3 mW for the three SRAM sizes, 59.8 mW in all. Sign-off analyses the drop with 166.8 mW in the SRAMs, so the 2.80% on VDD of r16 is pessimistic. It still passes the 3% limit, so no change was made, and the integration notes state the SRAM power behind the figure.

Reports read: ``power/instances.tsv``, ``power/unannotated.txt`` (empty) and the power and IR items of ``report.json`` of the r16 sign-off run, and ``build/power/idle_power.rpt`` of ``make idle-power`` on r16.
