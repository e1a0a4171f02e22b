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

# A new leaf buffer far from the driver of its input net hangs a long wire on a base clock net and
# comes late by that wire, which is resistive enough that a stronger driver at its start does not
# help (218 um took 77 ps behind a BUFx16f). Such a leaf, when its registers come after the base
# layout's latest one, gets a branch of its own from its clock gate: one small root buffer beside
# the gate, the only load that the branch adds to the base tree, and from it a chain of clock buffers
# for each group of leaves within 30 um, spaced evenly from the gate to the leaves so that each wire
# is short. A chain starts as deep as the base tree above the leaf's input net. Its buffers are
# lightly loaded and faster than the base tree's, so each later round sets its depth from its own
# measured delay a buffer, for its leaves' registers to come in the middle of the base layout's
# range of arrivals.
set far_leaf_um 20.0
set chain_reach_um 30.0
set chain_master BUFx4_ASAP7_75t_L
set chain_end_master BUFx12f_ASAP7_75t_L
set chains [dict create]
set roots [dict create]

# clock buffers between a clock net and its gate, and the gate's cell
proc depth_to_gate {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [llength [$net getBTerms]]} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match $::clock_gate_pattern [[$cell getMaster] getName]]} {
      return [list $depth $cell]
    }
    if {![string match *clkbuf_* [$cell getName]]} {
      return {}
    }
    incr depth
    set net [[$cell findITerm A] getNet]
  }
}

proc new_clock_cell {name master input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: can't create $name of $master"
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

# the branch root of a gate: a small buffer beside it, made once
proc branch_root {gate} {
  if {![dict exists $::roots [$gate getName]]} {
    set name eco_clkroot_[dict size $::roots]
    set output [new_clock_cell $name $::chain_master [[$gate findITerm GCLK] getNet] [$gate getLocation]]
    dict set ::roots [$gate getName] $output
  }
  return [dict get $::roots [$gate getName]]
}

# (re)build a chain of the given depth from a branch root to its leaves, its cells named by the
# round, so that legal placement takes them for new ones
proc build_chain {id version root depth leaves} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match eco_clkchain_${id}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match eco_clkchain_${id}_*_net [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign [[[$root getFirstOutput] getInst] getLocation] gx gy
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set x [expr {$x / [llength $leaves]}]
  set y [expr {$y / [llength $leaves]}]
  set input $root
  for {set stage 0} {$stage < $depth} {incr stage} {
    # each a step of the distance further on, the last one among the leaves, stronger
    set share [expr {double($stage + 1) / $depth}]
    set place [list [expr {round($gx + $share * ($x - $gx))}] [expr {round($gy + $share * ($y - $gy))}]]
    set master [expr {$stage == $depth - 1 ? $::chain_end_master : $::chain_master}]
    set input [new_clock_cell eco_clkchain_${id}_${version}_$stage $master $input $place]
  }
  foreach leaf $leaves {
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect $input
  }
}

proc pin_arrival {name} {
  sta::find_timing_cmd 1
  set time [clock_arrival [sta::find_pin $name]]
  if {$time eq ""} {
    error "eco: no clock arrival at $name"
  }
  return $time
}

for {set round 1} {$round <= 4} {incr round} {
  set leaves [leaf_arrivals]
  set base_latest [tcl::mathfunc::max {*}[dict values [dict filter $leaves key clk*]]]
  set base_earliest [tcl::mathfunc::min {*}[dict values [dict filter $leaves key clk*]]]
  set target [expr {($base_earliest + $base_latest) / 2.0}]
  set changed {}
  set far 0
  # chains whose leaves are off the middle by more than a quarter of the range change depth by
  # their measured delay a buffer
  dict for {id chain} $chains {
    lassign $chain root depth members
    set times [lmap leaf $members {dict get $leaves [[[$leaf findITerm Y] getNet] getName]}]
    set mean 0.0
    foreach time $times {
      set mean [expr {$mean + $time / [llength $times]}]
    }
    set chain_end [[[[lindex $members 0] findITerm A] getNet] getFirstOutput]
    set step [expr {([pin_arrival [[$chain_end getInst] getName]/Y] - [pin_arrival [[[$root getFirstOutput] getInst] getName]/Y]) / $depth}]
    set new_depth $depth
    if {abs($mean - $target) > ($base_latest - $base_earliest) / 4.0} {
      set new_depth [expr {max(1, $depth + round(($target - $mean) / $step))}]
    }
    puts [format "eco: chain %s: %d buffers of %.1f ps, its leaves' registers at %.1f ps against %.1f ps, %d buffers next" \
      $id $depth $step $mean $target $new_depth]
    if {$new_depth != $depth} {
      dict set chains $id [list $root $new_depth $members]
      lappend changed $id
    }
  }
  # late leaves far from the driver of their input join a chain of their gate or start one
  set nets_before [record_nets]
  set cells_before [record_cells]
  global_route -start_incremental
  dict for {name time} $leaves {
    if {![string match eco_clknet_* $name] || $time <= $base_latest} continue
    set leaf [[[$block findNet $name] getFirstOutput] getInst]
    set input [[$leaf findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    if {[string match eco_clkchain_* [$driver getName]] || [distance $driver $leaf] <= $far_leaf_um} continue
    set found [depth_to_gate $input]
    if {![llength $found]} continue
    lassign $found depth gate
    set root [branch_root $gate]
    incr far
    set joined ""
    dict for {id chain} $chains {
      lassign $chain chain_root chain_depth members
      if {$chain_root eq $root && [distance [lindex $members 0] $leaf] <= $chain_reach_um} {
        set joined $id
        break
      }
    }
    if {$joined eq ""} {
      set joined [dict size $chains]
      dict set chains $joined [list $root $depth [list $leaf]]
    } else {
      set chain [dict get $chains $joined]
      dict set chains $joined [lreplace $chain 2 2 [concat [lindex $chain 2] [list $leaf]]]
    }
    if {$joined ni $changed} {
      lappend changed $joined
    }
  }
  puts [format "eco: clock branches round %d: base registers from %.1f to %.1f ps, %d far late leaves, %d chains to build of %d" \
    $round $base_earliest $base_latest $far [llength $changed] [dict size $chains]]
  if {![llength $changed]} {
    global_route -end_incremental -allow_congestion
    break
  }
  foreach id $changed {
    lassign [dict get $chains $id] root depth members
    build_chain $id $round $root $depth $members
    puts "eco: chain $id: [llength $members] leaves, $depth buffers"
  }
  place_changed $cells_before
  puts "eco: [destroy_touched $nets_before] nets to route again for the clock branches"
  global_route -end_incremental -allow_congestion
  timed "detailed routing" {
    route_touched clock_branch$round
  }
  load_extracted $eco_rcx_rules clock
  report_slack clock_branch_round$round
}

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

# Early leaves, the base layout's among them, get delay buffers in front of their drivers as in the
# base layout's own balance rounds, held within the window below this layout's latest leaf. The base
# layout's repair after its last round had left some leaves up to 12 ps below its window, and the
# change's wires had moved some base leaves later, which together took the skew over its limit.
source [file dirname [info script]]/../../flow/clock_balance.tcl
set nets_before [record_nets]
set cells_before [record_cells]
global_route -start_incremental
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
balance_clock_leaves $balance_early_limit $balance_buffer_delay $balance_max_buffers 4 $eco_balance_window
place_changed $cells_before
hold_base
puts "eco: [destroy_touched $nets_before] nets to route again for the leaf balance"
global_route -end_incremental -allow_congestion
timed "detailed routing" {
  route_touched balance
}
load_extracted $eco_rcx_rules clock
report_slack balance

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
