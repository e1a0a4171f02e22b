r61: the compact derivative's ECO database with the repaired RTL, signed off
=============================================================================

Run on the database of a1d262b (RTL of 9e4eb54 with ``eco/compact/rtl.patch``), built at 8 threads
(``make ce-finish``), with the whole sign-off run ``signoff run signoff/grosseto_tlb_compact_eco.toml
--record``. It follows r60 (``runs/r53_repair_layouts.rst``), which had failed ``equiv`` and ``rtl``.

The cause of r60's failure
--------------------------

The derivative's synthesis had merged ``u_walk.u_walk_engine.s1_vpn[17]`` into the equal register
``u_walk.u_walk_cache.probe_key_prefix[8]`` (and ``s2_vpn[17]`` likewise), while the patched
synthesis keeps them and merges ``s1_vpn[10]`` and ``s2_vpn[10]`` instead, which the layout keeps. So
the patch generator (``scripts/eco_cones.py``) took ``s1_vpn[17]`` and ``s2_vpn[17]`` as new
registers and looked for a layout gate with their enable. It compared a candidate gate's enable with
``same_function``, which takes any two nets outside the changed modules as equal without looking at
their values: that serves to compare a register with its namesake, but among the gates under one
parent it returned the first, ``clockgate$_334``, which clocks eight ``u_walk.fill_vpn`` registers.

The fix (a1d262b): a candidate gate's enable must also have the new enable's simulated values, and the
generator lists every layout gate with that enable and parent (synthesis splits a wide enable over
several gates, and the tree step clones small gates by place). For these two registers it names
``clockgate$_445`` to ``$_454`` and ``clockgate$_435`` to ``$_444``, the gates of ``s1_vpn`` and
``s2_vpn``. The patch script takes the leaves of all named gates; these gates have no leaf buffers
(the tree builder hung their four to eight registers straight), so each register joins the nearest
of them straight: ``s1_vpn[17]`` on ``clockgate$_447`` (9.8 um), ``s2_vpn[17]`` on
``clockgate$_435`` (12.9 um). Nothing else in the patch changed: against r60's patch list only these
two clock requests and the clock named for the data-only change of ``probe_key_prefix[8]`` (which
takes no clock request) differ. The generator does not reuse the layout's equal registers, so the
database holds both ``s1_vpn[10]``/``s2_vpn[10]`` and the new ``s1_vpn[17]``/``s2_vpn[17]``.

Flow: patch 28 s, route 116 s, finish 21 s; final flow estimate ss setup +7.7 ps, ss hold +15.0 ps,
ff hold +7.9 ps.

Sign-off run r61
----------------

**SIGNOFF PASS**, 29 checks passed (antenna, rebuilt, levels, faults and record not applicable),
42.0 min, peak memory 29.2 GiB, longest session the shift mode's SS audit at 32.1 of 180 min.
``equiv`` passed 6 of 6 in 625 s and ``rtl`` 6 of 6 in 1,084 s. Setup +42.9 ps at SS, hold +4.5 ps
at FF (+13.8 ps at SS), IR drop 1.85%, 5,819 cells added, 171 removed, none resized or moved,
10,786 nets routed again. Excerpt: ``runs/signoff_r61.txt``. Its figures replace r51's in
``runs/signoff.csv``.

Own checks on the same database (``make ce-checks``, ``make ce-views``, ``make ce-gls``)
------------------------------------------------------------------------------------

- Skew 56.8 ps at SS and 53.5 ps at FF (limit 60 ps); SLVT 10.7%; idle power 3.6% of workload power;
  no banned instance; spare cells untouched; scan shift of 32 chains; four-state reset; changes table
  (5,819 added, 171 removed).
- Equivalence: the proof of the final netlist against the patched RTL with the patched synthesis's
  hints ended without an answer again (exit 2 at the 600 s budget), and once more by hand at 1,500 s
  with the hints of both syntheses. The check now proves it in two steps (``tools/README.rst``): the
  patched synthesis against the patched RTL with its hints, equivalent in 26 s, and the ECO netlist
  against that synthesis with no hints, equivalent in 103 s. Its self-test, the second step on a copy
  with one AND2 made an OR2, ended with exit 2 (no relation between the registers found) after 135 s:
  the check fails on it, but the proof did not name the difference.
- Views: pass, SS model minimum period 863.6 ps.
- Timing simulation: 26 of 26 runs at SS and FF; the scan shift, with the ring clock a quarter period
  behind the core clock (bf065a4), reports no timing-check violation at either corner.

The scan shift with staggered clocks
------------------------------------

Before bf065a4 the shift bench ran both clocks in phase, and the timing simulation of the frozen
block (r57's database) reported 405 violations at SS on the functional data pins of
``u_core_cfg.cfg_walker_limit`` and ``cfg_fill_en``, and 316 on synchroniser first stages; the
derivative (r58's) 517 at SS and 183 at FF, and r60's ECO database 1,057 and 444. Those pins take the
ring domain's held configuration, the ring tree is about 140 ps shorter than the core's, and with the
scan enable high the data pin is not selected, but the kit's scan flop models check it whatever the
scan enable. The two clocks are asynchronous and each chain shifts on one of them, so the bench now
staggers them as a tester would. Shift runs again on the same databases: frozen block 0 violations
after the first edge at SS and FF, derivative 0 at SS and FF, every chain shifting; with r61's
database, 0 at both corners. The ``gls_scan_shift`` row leaves ``signoff/pending``. The frozen block's
and the derivative's other 24 timing simulation runs were not run again.

Left open
---------

- Release 1.3 (``make release`` from a clean checkout under the release bars) had not been run at
  this point.
- The ECO's skew has 3.2 ps of room at SS and hold 4.5 ps at FF, the smallest of the five
  configurations.
