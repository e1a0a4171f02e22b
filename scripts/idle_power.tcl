set idle_share_max 0.15

# power is read at the typical corner, as sign-off reads it, whatever corner the caller's environment names
set ::env(CORNER) tt

# one activity file a session; the comparison runs one child session for each file
if {![info exists ::env(ACTIVITY)]} {
  foreach name {IDLE_ACTIVITY WORKLOAD_ACTIVITY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "FAIL  idle power: no readable activity file in $name"
      exit 1
    }
  }
  set power {}
  foreach {run name} {idle IDLE_ACTIVITY workload WORKLOAD_ACTIVITY} {
    set ::env(ACTIVITY) $::env($name)
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] 2>@1} text]} {
      regsub -line -all {^child process exited abnormally$} $text {} text
      puts "FAIL  idle power: the $run session failed: [lindex [split [string trim $text] \n] end]"
      exit 1
    }
    if {![regexp -line {^standard-cell power ([0-9.eE+-]+) mW.*$} $text line value]} {
      puts "FAIL  idle power: the $run session gave no power"
      exit 1
    }
    puts "$run: $::env($name)"
    foreach line [regexp -all -inline -line {^(?:liberty|standard-cell|clock gates|unit) .*$} $text] {
      puts "$run: $line"
    }
    dict set power $run $value
  }
  if {[dict get $power workload] <= 0} {
    puts "FAIL  idle power: the workload draws no standard-cell power"
    exit 1
  }
  set share [expr {[dict get $power idle] / [dict get $power workload]}]
  if {$share > $idle_share_max} {
    puts [format "FAIL  idle power is %.1f%% of workload power, over %.0f%%" [expr {100 * $share}] [expr {100 * $idle_share_max}]]
    exit 1
  }
  puts [format "pass  idle power is %.1f%% of workload power, within %.0f%%" [expr {100 * $share}] [expr {100 * $idle_share_max}]]
  exit 0
}

source [file dirname [info script]]/timing_session.tcl
set_case_analysis 0 [get_ports scan_en]

# every cell library must be the typical one
set typical 0
foreach lib [get_libs asap7sc7p5t_*] {
  if {![string match *_TT_* [get_name $lib]]} {
    error "[get_name $lib] is not a typical library"
  }
  incr typical
}
if {$typical == 0} {
  error "no cell library is loaded"
}
puts "liberty $typical typical cell libraries, [llength [get_libs fakeram*]] macro libraries"

# the window is cut when the activity is dumped, so the file is read whole
set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]
set options [expr {$scope ne "" ? [list -scope $scope] : {}}]
if {[string match *.saif $::env(ACTIVITY)]} {
  read_saif {*}$options $::env(ACTIVITY)
} else {
  read_vcd {*}$options $::env(ACTIVITY)
}

# the file must cover the netlist, or the power is mostly the tool's default activity
with_output_to_variable annotation {report_activity_annotation}
set total 0
set unannotated 0
foreach {line kind count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $annotation] {
  incr total $count
  if {$kind eq "unannotated"} {
    incr unannotated $count
  }
}
if {$total == 0} {
  error "no pin count in the annotation report"
}
set covered [expr {1.0 - double($unannotated) / $total}]
if {$covered < 0.95} {
  error [format "%s gives the activity of only %.1f%% of the pins" $::env(ACTIVITY) [expr {100 * $covered}]]
}

# totals, then sequential, combinational, clock, macro and pad, each as internal, switching, leakage, total
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
puts [format "standard-cell power %.4f mW, of which clock %.4f, sequential %.4f, combinational %.4f mW, %.1f%% of pins annotated" \
  [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * [lindex $groups 7]}] \
  [expr {1e3 * [lindex $groups 11]}] [expr {100 * $covered}]]

# clock gates whose output toggles, root gates by their wrapper and the rest inferred by synthesis;
# a closed gate still draws power on its clock pin
array set gates {root 0 root_open 0 root_clocked 0 root_watts 0.0 fine 0 fine_open 0 fine_clocked 0 fine_watts 0.0}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set kind [expr {[string match *.u_icg [get_full_name $gate]] ? "root" : "fine"}]
  set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  incr gates($kind)
  if {[lindex [get_property $input activity] 0] > 0} {
    incr gates(${kind}_clocked)
  }
  if {[lindex [get_property $output activity] 0] > 0} {
    incr gates(${kind}_open)
  }
  set gates(${kind}_watts) [expr {$gates(${kind}_watts) + [lindex [sta::instance_power $gate $scene] 3]}]
}
puts [format "clock gates open: %d of %d root gates (%.4f mW), %d of %d fine gates with %d clocked (%.4f mW), clock buffers %.4f mW" \
  $gates(root_open) $gates(root) [expr {1e3 * $gates(root_watts)}] $gates(fine_open) $gates(fine) $gates(fine_clocked) \
  [expr {1e3 * $gates(fine_watts)}] \
  [expr {1e3 * ([lindex $groups 15] - $gates(root_watts) - $gates(fine_watts))}]]

# flops by unit, from the register names that synthesis kept, with instance indices folded
foreach flop [get_cells -filter "ref_name =~ *DF*" *] {
  set parts [split [get_full_name $flop] .]
  if {[llength $parts] == 1} {
    set unit top
  } else {
    set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  if {![info exists flops($unit)]} {
    set flops($unit) 0
    set clocked($unit) 0
    set watts($unit) 0.0
  }
  incr flops($unit)
  set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  if {[lindex [get_property $clock_pin activity] 0] > 0} {
    incr clocked($unit)
  }
  set watts($unit) [expr {$watts($unit) + [lindex [sta::instance_power $flop $scene] 3]}]
}
foreach unit [lsort -command {apply {{a b} {expr {$::watts($b) > $::watts($a) ? 1 : -1}}}} [array names flops]] {
  puts [format "unit %-28s %8.4f mW in flops, %5d of %5d flops clocked" $unit [expr {1e3 * $watts($unit)}] $clocked($unit) $flops($unit)]
}
