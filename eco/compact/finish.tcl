source [file dirname [info script]]/../common.tcl

read_db $eco_dir/2_routed.odb
set ::clock_tree_built 1
read_eco_constraints
set block [ord::get_db_block]

# fill in each threshold, without decaps, which can break spacing to the routed wires
filler_placement [concat {*}[lmap vt $cell_vt {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# the chains as the layout has them, for the shift simulation: each scan input is traced back
# through buffers and inverters to the register or scan input port that drives it
proc scan_source {net} {
  for {set seen 0} {$seen < 32} {incr seen} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list register [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set next [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {![llength $source]} {
    error "eco: the scan input of [$inst getName] comes from no register or scan input"
  }
  if {[dict exists $next $source]} {
    error "eco: $source feeds two scan inputs"
  }
  dict set next $source [$inst getName]
}
file mkdir $eco_dir/reports
set chain_list [open $eco_dir/reports/scan_chains.txt w]
set chained 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  set position 0
  set source [list port [$port getName]]
  while {[dict exists $next $source]} {
    set name [dict get $next $source]
    puts $chain_list "$index $position [plain $name]"
    incr position
    incr chained
    set source [list register $name]
  }
}
close $chain_list
if {$chained != [dict size $next]} {
  error "eco: [dict size $next] scan registers, [expr {[dict size $next] - $chained}] of them on no chain from a scan input"
}
puts "eco: $chained registers in the scan chains"

# final views; the database and DEF go before extraction, which drops the router's patches
set final $eco_dir/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# extracted timing at both corners, in the functional mode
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
  -r [file dirname [info script]]/../../flow/gds_merge.py >@ stdout 2>@ stdout
