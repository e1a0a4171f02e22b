source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    error "route: no $side slack in '$text'"
  }
  return $slack
}

# global route
set congestion_report $report_dir/route_congestion.rpt
file delete $congestion_report
flow_hook global_route
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/groute_unrepaired_wns.rpt

# the tree stays as built, since repair would trade its skew for slack
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]
      || [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch $tree_cells

# repair on the global routes: slew and load, setup in the functional mode, hold at both corners
global_route -start_incremental
repair_design

# the margins cover what extraction moves from the global routes, seen up to 13 ps in setup and 12 ps in hold,
# on top of the 30 ps of setup kept for the kit update
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 40
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 40
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 40
unset_case_analysis [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion
unset_dont_touch $tree_cells
check_placement

# functional mode, as sign-off times it
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set setup_wns [worst_slack max]
set hold_wns [worst_slack min]
report_worst_slack -max > $report_dir/groute_wns.rpt
report_tns -max > $report_dir/groute_tns.rpt
report_worst_slack -min > $report_dir/groute_hold.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 > $report_dir/groute_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 > $report_dir/groute_hold_$corner.rpt
}
report_checks -path_delay max -path_group clk -group_path_count 50 -fields {slew cap fanout} -digits 1 > $report_dir/groute_paths.rpt
report_design_area > $report_dir/groute_area.rpt
unset_case_analysis [get_ports scan_en]
flow_hook global_routed
save_stage 9_global_route

# detailed routing only from routes without overflow and with timing within 5% of the period
set overflow [expr {[file exists $congestion_report] ? [llength [regexp -all -inline -line {^.*overflow.*$} [read [open $congestion_report]]]] : 0}]
set period [expr {[get_property [get_clocks clk] period]}]
set limit [expr {-0.05 * $period}]
set failures {}
if {$overflow} {
  lappend failures "$overflow congested places in $congestion_report"
}
if {$setup_wns < $limit} {
  lappend failures [format "setup slack %.1f ps is under %.1f ps" $setup_wns $limit]
}
if {$hold_wns < $limit} {
  lappend failures [format "hold slack %.1f ps is under %.1f ps" $hold_wns $limit]
}
if {[llength $failures]} {
  error "route: not routed in detail, because [join $failures {, and }]; the global routes are in 9_global_route.odb"
}
puts [format "route: global routes clean, setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

# detailed route
flow_hook detailed_route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

flow_hook route
save_stage 10_routed
