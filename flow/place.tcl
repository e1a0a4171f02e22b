set stage_corners ss
source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/$::env(PLACE_INPUT).odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Unit groups that kept their flops have placed them. They end here, because repair and hold buffers
# between those flops belong to no group and would break the regions.
if {$unit_groups_end_at_placement} {
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match port_* [$group getName]] && [$group getName] ne "command"} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# buffers at the ports, then slew, load and fanout, which includes the scan enable tree
estimate_parasitics -placement
buffer_ports
flow_hook repair_design
repair_design

detailed_placement

# setup repair on the legal placement, to the 30 ps that the kit update needs
estimate_parasitics -placement
flow_hook repair_timing
repair_timing -setup -setup_margin 30
detailed_placement
improve_placement
check_placement

# functional mode, as sign-off times it
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $report_dir/placed_wns.rpt
report_tns -max > $report_dir/placed_tns.rpt
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 > $report_dir/placed_paths.rpt
report_design_area > $report_dir/placed_area.rpt
unset_case_analysis [get_ports scan_en]

flow_hook place
save_stage 7_placed
