source [file dirname [info script]]/settings.tcl

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $cell_vt {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# Both corners are loaded unless the stage names its own first, as the placement stages do with
# the slow corner alone. The SRAMs have one typical view, which is read into each corner.
if {![info exists stage_corners]} {
  set stage_corners [dict keys $corners]
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set suffix [dict get $corners $corner]
  foreach vt $cell_vt {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_thread_count $::env(THREADS)

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

# the configuration's do-not-use cells, which no stage may place
proc apply_dont_use {} {
  if {$::dont_use_file eq ""} {
    return
  }
  set channel [open $::dont_use_file]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  if {![llength $names]} {
    error "$::dont_use_file lists no cell"
  }
  set_dont_use $names
}
apply_dont_use

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  # the flow leaves the scan enable free so that repair buffers it and times the shift hops
  unset_case_analysis [get_ports scan_en]
  source $::rc_dir/setRC.tcl
  # the platform gives the supply layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  flow_hook constraints
}

# instance names as the timer gives them, without escapes
proc plain {name} {
  string map [list \\ ""] $name
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
}
