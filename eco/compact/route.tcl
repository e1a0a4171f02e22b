source [file dirname [info script]]/../common.tcl

read_db $eco_dir/1_patched.odb
set ::clock_tree_built 1
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [read_ban_list]

# The base layout's cells keep their masters and places: repair sizes the new logic and adds buffers.
# The router also moves cells next to the wires that it draws, so the base cells are locked in place
# too. A repair round frees the clock tree's cells at its end, so they are held again after each.
set base_cells [read_frozen_cells]

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc hold_base {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setDoNotTouch true
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  return $held
}
puts "eco: [hold_base] cells of the base layout held"

timed "detailed routing" {
  route_touched patch
}
load_extracted $eco_rcx_rules patched
report_slack patched

# the new logic's wires are longer than their estimates, so repair goes round until setup keeps its margin
set setup_target 20
for {set round 1} {$round <= 3} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack max]
  set hold [worst_slack min]
  unset_case_analysis [get_ports scan_en]
  if {$setup >= $setup_target && $hold >= 0} break
  puts "eco: round $round starts from setup $setup and hold $hold"
  repair_round [expr {15 + 10 * $round}]
  hold_base
  timed "detailed routing" {
    route_touched route_round$round
  }
  load_extracted $eco_rcx_rules routed
  report_slack routed_round$round
}

# A new leaf whose registers come after the base layout's latest one moves its input to the net of
# the earliest leaf buffer under the same gate within 15 um whose input net has at most 12 loads, in
# up to three rounds.
# Arrivals are the late ones, which the slow corner gives.
proc clock_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc leaf_arrivals {} {
  set_case_analysis 0 [get_ports scan_en]
  sta::find_timing_cmd 1
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    set time [clock_arrival $pin]
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $time} {
      dict set leaves $net $time
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $leaves
}

# the gate or port above a clock net, through clock buffers, which a moved leaf must keep
proc gate_above {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match clkbuf_* [$cell getName]] && ![string match eco_clkbuf_* [$cell getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set leaves [leaf_arrivals]
  set base_latest [tcl::mathfunc::max {*}[dict values [dict filter $leaves key clk*]]]
  set late [dict filter $leaves script {net time} {expr {[string match eco_clknet_* $net] && $time > $base_latest}}]
  puts [format "eco: %d new leaves after the base layout's latest register (%.1f ps)" [dict size $late] $base_latest]
  if {![dict size $late]} break
  set nets_before [record_nets]
  global_route -start_incremental
  dict for {name time} $late {
    set buffer [[[$block findNet $name] getFirstOutput] getInst]
    set gate [gate_above [[$buffer findITerm A] getNet]]
    set best ""
    set best_time $time
    dict for {net leaf_time} $leaves {
      if {![string match clk* $net] || $leaf_time >= $best_time} continue
      set driver [[$block findNet $net] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set twin [$driver getInst]
      if {![string match clkbuf_* [$twin getName]] || [distance $twin $buffer] > 15.0} continue
      set input [[$twin findITerm A] getNet]
      if {[llength [$input getITerms]] > 12 || [gate_above $input] ne $gate} continue
      set best $input
      set best_time $leaf_time
    }
    if {$best ne ""} {
      set pin [$buffer findITerm A]
      $pin disconnect
      $pin connect $best
    }
  }
  puts "eco: [destroy_touched $nets_before] nets to route again for the clock"
  global_route -end_incremental -allow_congestion
  timed "detailed routing" {
    route_touched clock$round
  }
  load_extracted $eco_rcx_rules clock
  report_slack clock_round$round
}

# the moved leaves change hold and setup, so repair goes round once more where either misses
set_case_analysis 0 [get_ports scan_en]
set setup [worst_slack max]
set hold [worst_slack min]
unset_case_analysis [get_ports scan_en]
if {$setup < $setup_target || $hold < 0} {
  puts "eco: after the clock moves, setup $setup and hold $hold"
  repair_round 25
  hold_base
  timed "detailed routing" {
    route_touched repair_after_clock
  }
  load_extracted $eco_rcx_rules routed
  report_slack routed_after_clock
}

foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch false
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
save_eco 2_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_electrical.rpt
