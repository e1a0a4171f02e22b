source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/11_eco.odb
set ::clock_tree_built 1
read_constraints
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# fill in each threshold, without decaps, which can break spacing to the routed wires
filler_placement [concat {*}[lmap vt $cell_vt {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# final views; the database and DEF go before extraction, which drops the router's patches
flow_hook finish
set final $::env(FLOW_DIR)/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# extracted timing at both corners, in the functional mode
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $report_dir/final_wns.rpt
report_tns -max > $report_dir/final_tns.rpt
report_worst_slack -min > $report_dir/final_hold.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 > $report_dir/final_hold_$corner.rpt
}
report_checks -path_delay max -path_group clk -group_path_count 50 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -path_group clk -group_path_count 20 -digits 1 > $report_dir/final_hold_paths.rpt
report_design_area > $report_dir/final_area.rpt
report_cell_usage > $report_dir/final_cells.rpt
unset_case_analysis [get_ports scan_en]

# layout with the cells' own layouts merged in
exec klayout -zz -rd platform=$platform_dir -rd def_file=$final.def -rd gds_file=$final.gds -rd top=grosseto_tlb \
  -r [file dirname [info script]]/gds_merge.py >@ stdout 2>@ stderr
