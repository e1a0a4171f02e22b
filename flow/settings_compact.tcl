# the compact derivative's settings over the release's

# floorplan
# The outline is the GPU floorplan's, 13.7% smaller than the release's, and holds the same netlist at
# 72% starting utilization.
set utilization 0.72
set frozen_core_width 284.688
set frozen_core_height 189.810
# A bank channel carries the escapes of a facing pair's 278 signal pins on M4 and about 330 wires up
# and down the bank on M3, M5 and M7, which 12 um holds twice over. Its rows are then 8 um wide,
# and rows of that width keep their end taps.
set channel 12.0
set row_min_width 6.0
set channel_row_min 8.0
set placed_utilization_max 0.80

# scan: the port strips keep their flops, until global placement has put them there
set scan_keeps_groups 1
set unit_groups_end_at_placement 1

# power grid: the same power in a smaller core, and SRAMs no wider than 5.5 um crossed by two straps
set m5_pitch 2.7

# clock tree: the crossbar's grant registers of one gate sit by banks up to 180 um apart, so the
# gate's branch came 60 to 85 ps after the mean; such gates are cloned per group of registers
set gate_clone_span 80.0

# routing: leaves balanced again on the extracted wires, as on the speed grade, in three rounds,
# because the second round's own buffers left 77 leaves 6 to 16 ps below the window
set post_route_balance 1
set balance_rounds 3
# clock buffers above 50 ps of slew once extracted are resized first (r42)
set balance_slew_limit 50.0
# The walk cache's branch reaches the foot of the spine 140 um from the root gates and comes about
# 30 ps after the mean, so the early leaves are held within 50 ps of the latest leaf instead, and a
# leaf is delayed when it is 6 ps short of that (r42).
set balance_window 50.0
# The ECO's own balance round holds the leaves 5 ps closer to its latest leaf, because the change's
# new leaf buffers add that much at the late end (60.2 ps of skew with 50).
set eco_balance_window 45.0
set balance_early_limit 6.0
# the port budgets' reference register is found again after the balance rounds
set constraints_after_balance 1

# spare cells, in groups of one tie cell and the cells below, on a grid over the rows and
# beside the walker groups, the merge and the port strips
set spare_pitch 18.0
set spare_group {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 DFFHQNx1}
set spare_tie TIELOx1
set spare_vt R
set spare_extra {walker_group 2 merge 4 port 2}

# pins: the side pins stand beside the wings, on a layer that crosses the macros
set pin_layer_over_macros M6
