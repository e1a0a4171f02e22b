set idle_share_max 0.15

# power is read at the typical corner, as sign-off reads it
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) tt
}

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
    set window ${name}_WINDOW
    set ::env(ACTIVITY_WINDOW) [expr {[info exists ::env($window)] ? $::env($window) : ""}]
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] 2>@1} text]} {
      puts "FAIL  idle power: the $run session failed: [lindex [split [string trim $text] \n] end]"
      exit 1
    }
    if {![regexp -line {^standard-cell power ([0-9.eE+-]+) mW.*$} $text line value]} {
      puts "FAIL  idle power: the $run session gave no power"
      exit 1
    }
    puts "$run: $line"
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

# a VCD may be cut to a window of its own time steps, given as "begin end"
set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]
set options [expr {$scope ne "" ? [list -scope $scope] : {}}]
if {[string match *.saif $::env(ACTIVITY)]} {
  read_saif {*}$options $::env(ACTIVITY)
} else {
  if {$::env(ACTIVITY_WINDOW) ne ""} {
    lassign $::env(ACTIVITY_WINDOW) begin end
    lappend options -begin_time $begin -end_time $end
  }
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
set groups [sta::design_power [sta::cmd_scene]]
set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
puts [format "standard-cell power %.4f mW (clock %.4f mW), %.1f%% of pins annotated" \
  [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 15]}] [expr {100 * $covered}]]
