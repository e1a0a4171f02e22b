Speed grade: whole sign-off run on the two-round balance database (r34)
=========================================================================

r34 is ``signoff run signoff/grosseto_tlb_1250.toml --record`` at 81f3c14, on the speed grade's
database rebuilt by ``make sg-finish`` at 8 threads from that commit. The flow files are those of
dd9e6c1, and the database equals r33's byte for byte (``final.def`` and ``final.v`` have the same
MD5 sums as r33's). The flow read +36.2 ps setup and +9.4 ps hold at its end. The run took 51.6
minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 766 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  frozen       4 of 4 items passed, 475 s
   SIGNOFF PASS grosseto_tlb_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff times: pass longest session timing/func/SS/audit.log: 38.6 min of 180 min (21% of its time-out)

``runs/signoff_r34.txt`` has every check line, the IR drop, the functional slack items and the frozen
items.

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (one balance round, 2c57409)
     - r34 (two rounds, 81f3c14)
   * - setup, func SS
     - +38.2 ps
     - +41.6 ps (rsp0_ready to the port 0 response register)
   * - hold, func FF
     - +7.4 ps
     - +9.2 ps (walker 16 to walker 21, a scan path)
   * - IR drop VDD / VSS
     - 1.70% / 1.62%
     - 1.70% / 1.62% (at the VMID table's attribute SRAM)
   * - power (workload, TT)
     - 205.5 mW
     - 205.6 mW
   * - cell area
     - 14,590.1 um2
     - 14,600.9 um2 (the balance buffers)
   * - wire length
     - 1,071,070 um
     - 1,071,190 um
   * - longest session (audit)
     - 30.0 of 180 min
     - 38.6 of 180 min

The hold figure moved by 25% against r32's record, so r32's record would have failed a release run
on this database: the record (``runs/signoff.csv``) now holds r34's 34 figures. r32's record said
that r33's setup and hold lay within 2% of r32's; that was wrong for hold (9.2 against 7.4 ps).

The own checks on this database are r33's (same database): skew 54.5 ps SS and 33.6 ps FF, SLVT
18.4%, idle power 4.2%, equivalence, 32 scan chains, four-state reset check, no banned instance,
floorplan and scan. The audit's 38.6 minutes against r32's 30.0 were not traced; the machine ran
nothing else beside it.
