Speed grade's first whole sign-off run (r31) and its IR drop
============================================================

r31 is ``signoff run signoff/grosseto_tlb_1250.toml --record`` on the speed grade's database of r28
(commit 541b5b1, built again there with the same figures). For its first half hour a second whole
run of the frozen block shared the machine, started by mistake and stopped, so its times are long
(70 minutes). It gave SIGNOFF FAIL on one check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 558 s
   PASS  slack        36 of 36 items passed, 1270 s
   PASS  power        4 of 4 items passed, 1527 s
   FAIL  ir           1 of 2 items passed, 2339 s
           fail drop/VDD: 3.0136 % (at most 3), 21.1 mV at u_walk.u_vmid_table.u_attr.u_macro (168.993, 113.712)
   SIGNOFF FAIL grosseto_tlb_1250 (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen check among them (ports, pins, pin order and outline of the
released frozen block). Setup +47.4 ps and hold +8.5 ps (estimates, typical-only SRAM views), power
205.8 mW against the release's 190.6 mW, 73,657 synthesized standard cells.

Cause
-----

The drop was not spread over the block: the average over all cell terminals was 2.2 mV (0.3%), and the
two VMID-table SRAMs stood out, 21.1 mV at the 64x21 macro and 15.2 mV at the 64x28 one, against 9 mV
at the worst bank SRAM. Both are fed through their M4 supply rails from the M5 straps that cross them.
The 64x21 macro is 5.5 um wide and the M5 straps stood at 5.4 um per VDD and VSS pair, so one VDD
strap carried all its current. The release had the same structure at 2.79%; the speed grade's higher
clock raised the SRAMs' power and took it over the limit.

Fix
---

The speed grade's M5 straps stand at half the pitch (2.7 um, ``flow/settings_1250.tcl``), so two VDD
straps cross the small macro. Sign-off's IR check alone on the rebuilt database (``--only ir``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 804 s
   drop/VDD: 1.6997 % (at most 3), 11.9 mV at u_walk.u_vmid_table.u_attr.u_macro (168.993, 113.712)
   drop/VSS: 1.6229 % (at most 3), 11.4 mV at u_walk.u_vmid_table.u_attr.u_macro (168.993, 113.712)

The denser straps moved placement: the placed slack read -78.3 ps (the same netlist placed at -27.3 ps
before), and the final flow slack +34.2 ps against +40.7 ps. The own skew check then read 61.2 ps at
SS: the post-route balance had raised the early leaves once, but after their clock nets and the
repair were routed again, three clock gates' registers came at 304.6 to 309 ps and two small leaves
of bank 2 at 365.7 ps.
