source [file dirname [info script]]/common.tcl

read_db $eco_dir/3_routed.odb
set ::clock_tree_built 1
read_eco_constraints

# fill in each threshold, without decaps, which can break spacing to the routed wires
filler_placement [concat {*}[lmap vt $cell_vt {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# final views; the database and DEF go before extraction, which drops the router's patches
set final $eco_dir/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# extracted timing at both corners with the raised rules, in the functional mode
extract_parasitics -ext_model_file $eco_rcx_rules
write_spef $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
report_slack final
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -path_group clk -group_path_count 50 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -path_group clk -group_path_count 20 -digits 1 > $report_dir/final_hold_paths.rpt
report_design_area > $report_dir/final_area.rpt
report_cell_usage > $report_dir/final_cells.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# layout with the cells' own layouts merged in
exec klayout -zz -rd platform=$platform_dir -rd def_file=$final.def -rd gds_file=$final.gds -rd top=grosseto_tlb \
  -r [file dirname [info script]]/../flow/gds_merge.py >@ stdout 2>@ stderr
