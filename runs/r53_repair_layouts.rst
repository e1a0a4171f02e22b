Design repairs laid out in every configuration (r53 to r60)
===========================================================

The repaired RTL (9e4eb54: round-robin walk responses and fill pick, stale marking of the walk
response hold and send registers, ``ring_rst_n`` synchronised into the core clock, ready outputs
gated by the internal reset) was laid out again in all five configurations, each as a new run from
synthesis: the frozen block, the ECO database on the kit update (the kit update's ECO scripts run
again on the new frozen database), the 1.25 GHz speed grade, the compact derivative and the
derivative's ECO database (its RTL patch rebased on the repaired RTL). Every database was built at
8 threads on a machine of 15 cores and 47 GB. The frozen block's final DEF was the same at 5 and at
8 threads, and the frozen, ECO and speed grade databases came out byte for byte the same after the
derivative's script changes (195e056, e83b99b), which those three configurations do not use.

Each whole sign-off run was ``signoff run signoff/NAME.toml --record``, one at a time, with the
peak memory of its process tree (``scripts/peak_memory.py``) and the longest tool session against
its time-out (``scripts/signoff_times.py``).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Start (UTC)
     - Verdict
     - Time, peak memory
     - Longest session
   * - r53
     - frozen block
     - 06:45
     - SIGNOFF FAIL: 26 passed, ``power`` and ``ir`` errors
     - 34.6 min
     - not measured
   * - r54
     - ECO database
     - 07:20
     - SIGNOFF PASS, 29 checks
     - 44.0 min, 28.1 GiB
     - 33.6 of 180 min
   * - r55
     - speed grade
     - 08:04
     - SIGNOFF PASS, 29 checks
     - 37.9 min, 25.8 GiB
     - 27.0 of 180 min
   * - r56
     - compact derivative
     - 08:44
     - stopped after ``slack`` failed (hold)
     - 9.8 min
     - not measured
   * - r57
     - frozen block
     - 08:54
     - SIGNOFF PASS, 28 checks
     - 44.3 min, 25.4 GiB
     - 29.5 of 120 min
   * - r58
     - compact derivative
     - 09:38
     - SIGNOFF PASS, 29 checks
     - 31.5 min, 28.8 GiB
     - 23.6 of 180 min
   * - r59
     - derivative's ECO database
     - 10:10
     - stopped after ``frozen`` failed (its exception list)
     - 8.2 min
     - not measured
   * - r60
     - derivative's ECO database
     - 10:18
     - SIGNOFF FAIL: 27 passed, ``equiv`` and ``rtl`` failed
     - 38.4 min, 29.1 GiB
     - 29.8 of 180 min

The runs went beside other work (own checks, views, timing simulation and a CI run), so their times
are longer than on a quiet machine.

r53 failed only on ``power`` and ``ir``: the simulator build of the run's power activity was ended
by a process kill meant for an own check of the ECO database that ran beside it. The run was
repeated unchanged as r57. r56 was stopped after 10 minutes, once ``slack`` had failed (below). r59
was stopped once ``frozen`` had failed: the derivative's ECO now removes 7 balance buffers of the
base tree and 9 hold buffers that its changes leave without loads, and no longer any fine clock
buffer below a synthesized gate, so the exception list of ``signoff/grosseto_tlb_compact_eco.toml``
names ``clkbuf_skew*``, ``clkbuf_balance*`` and ``hold*`` in place of ``clkbuf_*__0*_``.

Compact derivative: clock skew
------------------------------

With the repaired RTL and the released scripts the derivative's own skew check read 86.9 ps at SS.
The latest registers were the crossbar's grant registers behind small synthesized clock gates
(``clockgate$_118``, ``$_107``, ``$_75``), each gate clocking eight registers beside banks up to
180 um apart, so the gate's branch came 60 to 85 ps after the mean and the balance window, which
counts from the latest leaf, delayed 2,843 leaf drivers with 5,546 buffers in its first round. The
tree stage now clones such a gate for each group of its registers within 40 um (44 gates, 58 clones),
and the post-route stage balances in three rounds. The ECO on the derivative then needed three
changes of its own, and the last attempt is the one kept.

.. list-table::
   :header-rows: 1

   * - Database and change
     - Own skew SS / FF
     - Flow setup / hold
     - Kept
   * - derivative, released scripts
     - 86.9 ps / -
     - +18.8 / +1.4 ps
     - no
   * - derivative, gates cloned, two balance rounds
     - 59.0 / 53.4 ps
     - +32.0 / +2.9 ps
     - no
   * - derivative, third balance round
     - 56.8 / 52.8 ps
     - +30.5 / +9.3 ps
     - yes
   * - derivative, balance window 45 ps in place of 50
     - 49.6 / 51.0 ps
     - +24.8 / -8.0 ps
     - no (hold)
   * - ECO, released scripts (a gate without leaf buffers clocks new registers straight)
     - 132.0 ps
     - -31.7 / +9.3 ps
     - no
   * - ECO, twins behind small balance buffers taken last
     - 63.4 ps
     - +23.5 / +9.3 ps
     - no
   * - ECO, crowded nets spread three new buffers each
     - 73.1 ps
     - +17.4 / +9.3 ps
     - no
   * - ECO, every twin's driver copied, beside the driver
     - 173.0 ps
     - +27.8 / +9.3 ps
     - no
   * - ECO, driver copied over three new buffers, beside the driver
     - 109.3 ps
     - +4.9 / +3.9 ps
     - no
   * - ECO, the same with each copy among its loads
     - 61.7 ps
     - +12.2 / +9.3 ps
     - no
   * - ECO, and a leaf balance round of its own (window 50 ps)
     - 60.2 ps
     - +22.5 / +8.0 ps
     - no
   * - ECO, the same with a window of 45 ps
     - 57.8 / 51.7 ps
     - +24.1 / +3.4 ps
     - yes

The released ECO scripts hung new leaf buffers on the nets of the derivative's balance buffers, which
are BUFx4: one of them then took 111 ps, and the registers under it came 80 ps after the derivative's latest. Eleven new
leaf buffers on one net of the miss gate's tree, whose nets all carry over 20 loads, slowed its base
registers by 15 ps. A copy of the twin's driver that stands beside the driver and feeds leaves up to
120 um away made them late instead, and among its loads it left the late end 5 ps over the
derivative's, which the ECO's own balance round with a window of 45 ps brought back.

Compact derivative: port hold
-----------------------------

r56 failed ``slack`` on hold at FF: ``req0_vpn[28]`` to ``u_lookup.g_port[0].u_req_port.head_vpn_q[28]``
by 3.4 ps, 6 endpoints in all, and 0.7 ps at TT. The port budgets count from the register that the
constraints find at the mean clock arrival when they are read, and the flow's post-route stage had
read them before its balance rounds, which delayed that register; the flow's own hold report read
+9.3 ps. The stage now reads the constraints again after the balance rounds on the derivative
(e83b99b), and a sign-off slack run on the rebuilt database passed 36 of 36 items. Flow setup fell
to +3.2 ps, on port paths such as ``rsp1_ready`` timed from the new reference.

Results
-------

Sign-off figures are from each configuration's whole run, own checks (``make signoff-scripts``,
``eco-checks``, ``sg-checks``, ``cp-checks``, ``ce-checks``), views (``make views`` and the others)
and timing simulation (``make gls`` and the others) from the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r57)
     - ECO (r54)
     - Speed grade (r55)
     - Compact (r58)
     - Compact ECO (r60)
   * - Setup, hold (sign-off)
     - +35.5, +8.5 ps
     - +33.3, +8.3 ps
     - +40.0, +9.4 ps
     - +37.0, +8.8 ps
     - +35.1, +3.3 ps
   * - IR drop VDD / VSS
     - 2.78 / 2.56%
     - 2.78 / 2.56%
     - 1.70 / 1.62%
     - 1.84 / 1.72%
     - 1.85 / 1.72%
   * - Power (workload, TT)
     - 188.1 mW
     - 189.1 mW
     - 201.3 mW
     - 192.4 mW
     - 192.0 mW
   * - Synthesized standard cells
     - 74,951
     - 74,951
     - 73,406
     - 75,747
     - (patch)
   * - Skew SS / FF (own)
     - 44.0 / 36.5 ps
     - 47.0 / 42.7 ps
     - 49.4 / 41.4 ps
     - 56.9 / 52.7 ps
     - 57.2 / 53.3 ps
   * - SLVT, idle power (own)
     - 13.0%, 3.9%
     - 13.1%, 3.9%
     - 21.1%, 4.1%
     - 9.9%, 3.8%
     - 10.8%, 3.6%
   * - Equivalence, scan shift, reset check (own)
     - pass
     - pass
     - pass
     - pass
     - equivalence undecided twice (600 s), others pass
   * - Views, SS model minimum period
     - pass, 821.9 ps
     - pass, 845.7 ps
     - pass, 770.1 ps
     - pass, 838.5 ps
     - pass, 863.6 ps
   * - Timing simulation
     - 25 of 26
     - 26 of 26
     - 26 of 26
     - 24 of 26
     - 24 of 26

Every run's bench gave the hit latency as 7 cycles (the specification's limit, now counted from
acceptance), 4.000 hits a cycle, walk occupancy 415.3 cycles, and under the sustained miss loads 118
cycles at most from a leaf read and 583 from acceptance for an unbound VMID; the ports opened 39 to 41
ring cycles after the ring left a power-up reset and 68 to 74 after both resets asserted in one
cycle. The derivative's port skew is 38.3 ps against its 43.5 ps limit.

The timing simulation misses are all in the scan shift: timing-check violations on the functional
data pins of ``u_core_cfg.cfg_walker_limit`` and ``cfg_fill_en`` (405 at SS on the frozen block, 517 at
SS and 183 at FF on the derivative), which take the ring domain's held configuration. The shift bench
runs both clocks in phase, the ring domain's flops change those pins up to 40 ps before the core
clock edge, and the scan enable selects the scan input, so every chain shifts correctly. They stand
in ``signoff/pending`` as ``gls_scan_shift``.

The derivative's ECO database: its own equivalence proof (``make ce-equivalence``) ended twice
without an answer within its 600 s budget (exit 2, "no relation between the registers was found"),
once beside a whole sign-off run and once beside another, where the other four databases' proofs took
one to four minutes. The whole run r60 then showed why: ``equiv`` and ``rtl`` found two registers of
the walk engine, ``u_walk.u_walk_engine.s1_vpn[17]`` and ``s2_vpn[17]``, whose next states differ from
the patched RTL, with ``s1_vpn[10]`` and ``s2_vpn[10]`` of the layout left without a partner. The
patch generator had listed the two as new registers on ``clockgate$_334``, a gate of the layout that
clocks eight ``u_walk.fill_vpn`` registers straight, with no leaf buffer; the released patch script
stopped there, and this round's first version hung them on that gate's output, which clocks them from
the wrong enable. The patch script stops at such a gate again, so ``make ce-finish`` fails until the
generator maps these registers, and the derivative's ECO database stays open.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2125 s
           fail registers: 2 of 21257 registers' next states differ from the synthesised netlist: u_walk.u_walk_engine.s1_vpn[17], u_walk.u_walk_engine.s2_vpn[17]
           note: 2 registers of the final netlist have no partner: u_walk.u_walk_engine.s1_vpn[10], u_walk.u_walk_engine.s2_vpn[10]
   FAIL  rtl          5 of 6 items passed, 2155 s
   SIGNOFF FAIL grosseto_tlb_compact_eco (not signed off): 27 passed; failed: equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

r60's figures were taken out of ``runs/signoff.csv`` again, so the database's record there is still
r51's.

Left open
---------

- The release bars: none of these runs is a release; ``make release`` from a clean checkout, which
  compares every figure with this record, has not been run.
- ``gls_scan_shift`` in ``signoff/pending`` (above).
- The derivative's ECO database: two registers clocked from the wrong enable (r60), its patch script
  now stopping at that gate, and its own equivalence proof undecided; its skew had 2.8 ps of room.
  The derivative's skew has 3.1 ps and its port skew 5.2 ps.
- The miss answer time of Grosseto-TLB interface (Response ports) is checked by the bench's sustained
  miss loads, not derived for every traffic; with fills off a stream of joins to one page can hold
  the response search on its walker.
- Setup and hold rest on typical-only SRAM views, and DRC ran on the windows that the sign-off command
  samples.
