set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set out_dir $::env(SYNTH_DIR)
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_64x21}

set_thread_count $::env(THREADS)

# slow corner, low threshold first so registers and clock cells take it
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# DFFHQx4 has no scan twin, and scan flops and latches come in later or never
set_dont_use [concat {*DFFHQx4_* *DFFLQx4_* *DFFLQN* SDF* *DHL* *DLL* *DFFASRHQN* ICGx*DC_*} $::env(SYNTH_DONT_USE)]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

set sources {}
foreach line [split [read [open $::env(RTL_LIST)]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "*/macros/*" $line]} continue
  lappend sources $line
}
read_rtl -top grosseto_tlb {*}[lmap source $sources {list $source}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages and clock gating hints for the equivalence check
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? [list -effort $::env(SYNTH_EFFORT)] : {}}]
synthesize -stages $out_dir/hints {*}$effort

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 30 -group_path_count 30 > $out_dir/paths.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
write_netlist $out_dir/grosseto_tlb.v
write_hints $out_dir/hints
