source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/10_routed.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# extracted parasitics at both corners, as the final views read them
proc load_extracted {} {
  set spef $::env(FLOW_DIR)/eco.spef
  extract_parasitics -ext_model_file $::rc_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
load_extracted
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $report_dir/eco_start_wns.rpt
report_worst_slack -min > $report_dir/eco_start_hold.rpt
unset_case_analysis [get_ports scan_en]

# pins and places of each signal net, to find the nets the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  lsort $pins
}
# Leaf balance on the extracted wires, each round routed and extracted before the next and before the
# repair, so that the repair's hold fixes see the final clock arrivals.
if {$post_route_balance} {
  source [file dirname [info script]]/clock_balance.tcl
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set clock_before [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set clock_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    if {$balance_slew_limit > 0} {
      resize_clock_buffers $balance_slew_limit
    }
    balance_clock_leaves $balance_early_limit $balance_buffer_delay $balance_max_buffers $round $balance_window
    detailed_placement
    set touched 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set name [$net getName]
      if {[dict exists $clock_before $name] && [dict get $clock_before $name] eq [net_pins $net]} continue
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
    puts "eco: balance round $round changed $touched nets"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $report_dir/eco_balance_drc.rpt -droute_end_iter 64 -verbose 1
    load_extracted
  }
}

# The port budgets count from the register that the constraints find at the mean clock arrival when
# they are read. The balance rounds move the mean and can delay that register, so a configuration
# may read them again before the repair (the derivative's port paths had been timed from a delayed
# reference, and sign-off found hold at req0_vpn 3.4 ps short at FF).
if {$post_route_balance && [info exists constraints_after_balance] && $constraints_after_balance} {
  read_constraints
  load_extracted
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}


# the tree stays as built
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]
      || [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch $tree_cells

# slew and load, then hold with a small margin, on the extracted wires
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -setup_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 3 -setup_margin 30
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement

# the touched nets are routed again from fresh guides
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets changed by the repair"
global_route -end_incremental -allow_congestion
unset_dont_touch $tree_cells
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

load_extracted

# functional mode on the new wires
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $report_dir/eco_wns.rpt
report_worst_slack -min > $report_dir/eco_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt

flow_hook eco
save_stage 11_eco
