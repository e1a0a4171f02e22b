# Times the timer's search from each input port and to each output port of a
# final database, one port at a time, in the way that a constraint audit asks
# for them (all paths, both delay kinds).  Used to find where a timing
# audit spends its time; it judges nothing.
#
# Environment:
#   PST_ODB        final database (OpenDB)
#   PST_SPEF       extracted parasitics of the corner
#   PST_SDC        constraints (default constraints/func.sdc)
#   PST_MODE       func or shift (SIGNOFF_MODE seen by the SDC)
#   PST_EXCEPTIONS held: path exceptions left out; applied: as written
#   PST_OUT        tab-separated result, one line a port
#   CORNER         ss (default), tt or ff
source [file dirname [info script]]/../flow/settings.tcl

foreach name {PST_SPEF PST_OUT PST_EXCEPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set process [dict get {ss SS ff FF tt TT} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt $cell_vt {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*]] 0]
  }
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
if {[info exists ::env(PST_DEF)]} {
  set ::env(LAYOUT_DEF) $::env(PST_DEF)
  source [file dirname [info script]]/layout_session.tcl
} else {
  read_db $::env(PST_ODB)
}
read_spef $::env(PST_SPEF)

set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(PST_MODE)] ? $::env(PST_MODE) : "func"}]
set ::clock_tree_built 1
switch -- $::env(PST_EXCEPTIONS) {
  held {
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
      rename $command {}
      proc $command {args} {}
    }
  }
  applied {}
  default { error "PST_EXCEPTIONS must be held or applied, not '$::env(PST_EXCEPTIONS)'" }
}
read_sdc [expr {[info exists ::env(PST_SDC)] ? $::env(PST_SDC) : "constraints/$::env(SIGNOFF_MODE).sdc"}]
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation

set start [clock milliseconds]
sta::worst_slack_cmd max
set update_ms [expr {[clock milliseconds] - $start}]

set out [open $::env(PST_OUT) w]
puts $out "# update_ms\t$update_ms"
puts $out "port\tdirection\tmicroseconds\tpaths"
set total 0
set count 0
set ports {}
foreach object [get_ports *] { dict set ports [get_full_name $object] $object }
foreach port [lsort -dictionary [dict keys $ports]] {
  set object [dict get $ports $port]
  set pin [sta::get_port_pin_error port $object]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} continue
  if {[sta::is_clock_src $pin]} continue
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set start [clock microseconds]
  set ends [find_timing_paths -path_delay min_max $option $object]
  set took [expr {[clock microseconds] - $start}]
  incr total $took
  incr count
  puts $out "$port\t$direction\t$took\t[llength $ends]"
  flush $out
}
puts $out "# ports\t$count\ttotal_s\t[format %.1f [expr {$total / 1e6}]]"
close $out
puts "port search: $count ports, [format %.1f [expr {$total / 1e6}]] s"
