# libraries
set platform_dir $::env(PLATFORM_DIR)
# wire RC for estimates (setRC.tcl) and extraction rules (rcx_patterns.rules): the kit's, unless a
# configuration names a folder with its own (the kit update's raised capacitance)
set rc_dir [expr {[info exists ::env(FLOW_RC_DIR)] && $::env(FLOW_RC_DIR) ne "" ? $::env(FLOW_RC_DIR) : $platform_dir}]
# library cells that placement, the tree and repair must not use, one a line (none unless named)
set dont_use_file [expr {[info exists ::env(FLOW_DONT_USE)] ? $::env(FLOW_DONT_USE) : ""}]
set cell_vt {L R SL}
set corners {ss SS ff FF}
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_64x21}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate_pattern ICGx*

# floorplan
set utilization 0.62
set utilization_tolerance 0.02
set frozen_core_width 306.990
set frozen_core_height 204.660
set aspect 1.5
set repair_growth 0.10
set die_margin_x 3.24
set die_margin_y 2.16
set strip_min 16.0
set channel 19.0
set macro_halo 2.0
set macro_stack_gap 0.54
set row_min_width 14.0
# the narrowest row that a bank channel may leave beside its macros
set channel_row_min 15.0
set tap_distance 25

# pins
set pin_layer_vertical M5
set pin_layers_horizontal {M4 M6}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6

# clock tree
# a small clock gate whose registers lie further apart than this (half perimeter, um) is cloned
# per group of registers before the tree (0: never)
set gate_clone_span 0
set gate_clone_diameter 40.0

# routing
# leaf balance on the extracted wires before the post-route repair (off unless a configuration asks)
set post_route_balance 0
set balance_rounds 1
set balance_early_limit 12.0
set balance_buffer_delay 20.0
set balance_max_buffers 3
# clock buffers over this output slew are resized ahead of the leaf balance (0: none)
set balance_slew_limit 0
# leaves held within this window below the latest leaf, in place of the early limit (0: none)
set balance_window 0
set signal_layers M2-M7
set clock_layers M4-M7

# scan
# A replaced flop's scan flop joins the flop's placement group. The released databases were built
# without this, so their port strips lost every member at scan replacement and stayed empty.
set scan_keeps_groups 0

# placement
# port and command groups removed once global placement has used them (else they stay to the end)
set unit_groups_end_at_placement 0
set place_density 0.60
set scan_chains_core 31
set scan_chain_ring 31
set scan_chain_max 800
set placed_utilization_max 0.70

# spare cells (none unless a configuration asks)
set spare_group {}

# a configuration's own settings, read last
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
