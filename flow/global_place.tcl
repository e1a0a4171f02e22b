set stage_corners ss
source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/4_scan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_hook global_place
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global
