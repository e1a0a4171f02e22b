set target_ps 60.0

if {[catch {source [file dirname [info script]]/timing_session.tcl} message]} {
  puts "FAIL  clock skew: the layout can't be timed: $message"
  exit 1
}

# latest late or earliest early arrival of the rising clock edge at a pin
proc arrival {vertex side} {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::find_timing_cmd 1

# flops and SRAM clock pins of the core clock; clock gates are part of the tree, not sinks
set latencies {}
set srams 0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[string match ICG* [get_name $cell]]} continue
  set vertex [lindex [$pin vertices] 0]
  set early [arrival $vertex min]
  set late [arrival $vertex max]
  if {$early eq "" || $late eq ""} {
    puts "FAIL  clock skew: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  if {[get_name $cell] in $macro_masters} {
    incr srams
  }
}
if {[llength $latencies] < 2 || $srams == 0} {
  puts "FAIL  clock skew: [llength $latencies] sinks with $srams SRAM clock pins"
  exit 1
}

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set skew [expr {$latest - $earliest}]
puts [format "clock skew at %s: %.1f ps over %d sinks (%d SRAM clock pins), mean latency %.1f ps" \
  $corner $skew [llength $latencies] $srams [expr {$sum / [llength $latencies]}]]
set sram_latencies [lmap entry $latencies {expr {[string match *u_macro/clk [lindex $entry 1]] ? [lindex $entry 0] : [continue]}}]
set flop_latencies [lmap entry $latencies {expr {[string match *u_macro/clk [lindex $entry 1]] ? [continue] : [lindex $entry 0]}}]
puts [format "  flops from %.1f to %.1f ps, SRAM clock pins from %.1f to %.1f ps" \
  [lindex $flop_latencies 0] [lindex $flop_latencies end] [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
puts [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "  latest   %.1f ps at %s" $latest $latest_pin]
if {$skew > $target_ps} {
  puts [format "FAIL  clock skew %.1f ps is over %.0f ps" $skew $target_ps]
  exit 1
}
puts [format "pass  clock skew %.1f ps is within %.0f ps" $skew $target_ps]
