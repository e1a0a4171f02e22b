source [file dirname [info script]]/common.tcl

read_db $eco_dir/2_repaired.odb
set ::clock_tree_built 1
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [read_ban_list]

timed "detailed routing" {
  route_touched route
}
load_extracted $eco_rcx_rules routed
report_slack routed

# the routed wires of the repaired nets come out longer than their estimates, so repair goes round again
# until setup keeps its margin
set setup_target 20
for {set round 2} {$round <= 4} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack max]
  set hold [worst_slack min]
  unset_case_analysis [get_ports scan_en]
  if {$setup >= $setup_target && $hold >= 0} break
  puts "eco: round $round starts from setup $setup and hold $hold"
  repair_round [expr {15 + 10 * ($round - 1)}]
  timed "detailed routing" {
    route_touched route_round$round
  }
  load_extracted $eco_rcx_rules routed
  report_slack routed_round$round
}
save_eco 3_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_electrical.rpt
