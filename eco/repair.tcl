source [file dirname [info script]]/common.tcl

read_db $eco_dir/1_swapped.odb
set ::clock_tree_built 1
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [read_ban_list]

# the swapped layout at the raised capacitance, before repair
timed "extraction before repair" {
  load_extracted $eco_rcx_rules swapped
  report_slack swapped
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/swapped_electrical.rpt

# the setup margin covers the sign-off extraction, which read the frozen layout 9 ps slower than the flow's
repair_round 15
save_eco 2_repaired
