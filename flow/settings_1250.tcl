# the speed grade's settings over the release's

# sign-off read 3.01% of VDD drop at the VMID table's 64x21 SRAM, 5.5 um wide, which one VDD strap
# on M5 crossed at the release's pitch (r31); twice as many straps cross it at half the pitch
set m5_pitch 2.7

# leaves are balanced again on the extracted wires (r28), twice (r32)
set post_route_balance 1
set balance_rounds 2
