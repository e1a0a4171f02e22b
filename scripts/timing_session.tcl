source [file dirname [info script]]/../flow/settings.tcl

# one corner a session, as sign-off times them
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set processes {ss SS ff FF tt TT}
if {![dict exists $processes $corner]} {
  error "unknown corner '$corner', expected one of [dict keys $processes]"
}
set process [dict get $processes $corner]

set lib_dir $platform_dir/lib/NLDM
foreach vt $cell_vt {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
source [file dirname [info script]]/layout_session.tcl

# extracted parasitics where there are some, else estimates from the placement
proc load_parasitics {} {
  if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
  } else {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# the budgets follow the built tree; parasitics are loaded again because the SDC sets port loads
load_parasitics
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
load_parasitics
