source [file dirname [info script]]/../common.tcl

read_db $frozen_dir/final.odb
set ::clock_tree_built 1
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

timed "extraction of the base layout" {
  load_extracted $eco_rcx_rules base
  report_slack base
}

# clock arrival of every core register in the base layout at SS, to pick leaves for the new ones
proc arrival {vertex} {
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}
sta::find_timing_cmd 1
set latency [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set time [arrival [lindex [$pin vertices] 0]]
  if {$time ne ""} {
    dict set latency [get_full_name [$pin instance]] $time
  }
}
# The target lies a sixth of the way from the earliest to the latest arrival, because a new leaf comes
# later than its twin by its own wire and the base layout's latest register leaves little room.
set earliest [tcl::mathfunc::min {*}[dict values $latency]]
set latest [tcl::mathfunc::max {*}[dict values $latency]]
set latency_target [expr {$earliest + ($latest - $earliest) / 6.0}]
puts [format "eco: %d register clock arrivals from %.1f to %.1f ps, target %.1f ps" [dict size $latency] $earliest $latest $latency_target]

remove_fillers
set cells_before [record_cells]
save_frozen_cells $cells_before

# every cell of the base layout stays where it is, through each legal placement below
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set nets_before [record_nets]
global_route -start_incremental

# worst setup and hold on the current parasitics, functional mode
proc report_slack_estimate {name} {
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s estimate: setup %.1f ps, hold %.1f ps" $name [worst_slack max] [worst_slack min]]
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $::report_dir/${name}_estimate.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::report_dir/${name}_estimate.rpt
  unset_case_analysis [get_ports scan_en]
}

# netlist edits from the patch list
set new_cells {}
set new_registers {}
set old_nets {}
set ties 0
set renamed 0
set clock_requests {}

proc net_of {name} {
  if {$name in {1'b0 1'h0 1'b1 1'h1}} {
    set master [expr {$name in {1'b1 1'h1} ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set pin [expr {$name in {1'b1 1'h1} ? "H" : "L"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::ties]
    set net [odb::dbNet_create $::block eco_tie_net_$::ties]
    [$tie findITerm $pin] connect $net
    lappend ::new_cells $tie
    incr ::ties
    return $net
  }
  set net [$::block findNet $name]
  if {($net eq "NULL" || $net eq "") && [string match eco_* $name]} {
    # a new register's output, used before the register is made
    set net [odb::dbNet_create $::block $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL" && $port ne ""} {
      return [$port getNet]
    }
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
}

# instance names as the database keeps them, with escaped brackets
proc make_cell {name master} {
  set name [string map {\[ \\[ \] \\]} $name]
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL" || $library_cell eq ""} {
    error "eco: no library cell $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: can't create $name"
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_cell {name master pins} {
  set inst [make_cell $name $master]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_of $net]
  }
}

# a register's data and clock; the clock waits until the cells have places
proc eco_register {state name master data output clock {synthesized ""}} {
  if {$state eq "new"} {
    set inst [make_cell $name [string map {DFFHQNx SDFHx} $master]]
    [$inst findITerm QN] connect [net_of $output]
    lappend ::new_registers $inst
  } else {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: no register $name"
    }
    set synthesized [string map {\[ \\[ \] \\]} $synthesized]
    if {$synthesized ne "" && $synthesized ne [$inst getName]} {
      $inst rename $synthesized
      incr ::renamed
    }
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL" && $old ne ""} {
    $pin disconnect
    lappend ::old_nets $old
  }
  $pin connect [net_of $data]
  if {$state eq "new" || [string match *clock* $state]} {
    lappend ::clock_requests [list $inst $clock]
  }
}

proc eco_enable {name enable} {
  set gate [$::block findInst $name]
  set pin [$gate findITerm ENA]
  lappend ::old_nets [$pin getNet]
  $pin disconnect
  $pin connect [net_of $enable]
}

set old_clocks {}
source $eco_dir/eco_patch.tcl
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added, $renamed registers renamed as synthesis names them"

# gates left without loads by the edits, back to the registers
set swept 0
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [string match $clock_gate_pattern [$master getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq "" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    } elseif {$other ne $net && [llength [$other getITerms]] > 1} {
      set inputs {}
      break
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
  lappend queue {*}$inputs
}
puts "eco: $swept gates without loads removed"

# each new cell starts at the middle of the placed cells that it connects to, new ones by repeated passes
proc neighbours {inst {fanout 40}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lappend places [$cell getLocation]
    }
  }
  return $places
}

# the last pass also takes nets of high fanout, such as a select that reaches every table entry
for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $new_cells {
    if {$pass > 0 && [$inst getPlacementStatus] ne "NONE"} continue
    set places [neighbours $inst [expr {$pass < 4 ? 40 : 100000}]]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
set unplaced [lmap inst $new_cells {expr {[$inst getPlacementStatus] eq "NONE" ? [$inst getName] : [continue]}}]
if {[llength $unplaced]} {
  error "eco: no place for [join $unplaced {, }]"
}

# legal places first, since each clock leaf is chosen by the register's final place
timed "legal placement" {
  place_changed $cells_before
}

# Each new or moved register hangs on a new leaf buffer among its registers, which shares the input
# of an existing leaf buffer of the same gate (its twin), so that no leaf of the base tree takes more
# load. The twin is chosen among the twelve nearest leaves by its registers'
# base arrival, nearest the target, with 0.2 ps a micron for distance. A twin is fed by a net of
# clock buffers only where the gate's tree has such twins. Registers within 12 um of each other that chose the same twin share a buffer, up to ten. Twins on input nets of more
# than 20 loads, or with three new buffers already, come last.
proc leaf_buffers {source} {
  if {[string match port:* $source]} {
    set root [[$::block findBTerm [string range $source 5 end]] getNet]
  } else {
    set root [[[$::block findInst $source] findITerm GCLK] getNet]
  }
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {![string match clkbuf_* [$cell getName]]} continue
      set out [[lindex [lmap t [$cell getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
      lappend queue $out
      # rank 0 for a twin fed by a net of clock buffers only, 1 for one whose input net also clocks
      # gates, 2 for one fed by a leaf that clocks registers
      set rank 0
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {![$other isInputSignal] || ![$master isSequential]} continue
        set rank [expr {max($rank, [string match $::clock_gate_pattern [$master getName]] ? 1 : 2)}]
      }
      # rank 3 for a twin behind a small buffer, such as a balance buffer that delays an early leaf:
      # a new leaf on its net slowed it by 70 ps and more
      set feed [$net getFirstOutput]
      if {$feed ne "NULL" && $feed ne "" && [string match {BUFx[234]_*} [[[$feed getInst] getMaster] getName]]} {
        set rank 3
      }
      set registers {}
      foreach sink [$out getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [$master isSequential] && ![string match $::clock_gate_pattern [$master getName]]} {
          lappend registers [plain [[$sink getInst] getName]]
        }
      }
      set times [lmap name $registers {expr {[dict exists $::latency $name] ? [dict get $::latency $name] : [continue]}}]
      if {[llength $times]} {
        lappend leaves [list $cell [expr {[tcl::mathfunc::max {*}$times] / 2.0 + [tcl::mathfunc::min {*}$times] / 2.0}] $rank]
      }
    }
  }
  return $leaves
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

set leaves_of [dict create]
set added_on [dict create]
set groups {}
foreach request $clock_requests {
  lassign $request inst clock
  # the generator names every layout gate with the register's enable: synthesis splits a wide
  # enable over several gates and the tree step clones them by place, so the leaves of all count
  lassign $clock kind sources
  set leaves {}
  foreach source $sources {
    if {![dict exists $leaves_of $source]} {
      dict set leaves_of $source [leaf_buffers $source]
    }
    lappend leaves {*}[dict get $leaves_of $source]
  }
  # A gate that the tree builder left without buffers clocks its few registers straight, and a new
  # register joins the nearest such gate of its enable there. (Hanging one on a gate by its name
  # alone, before the generator compared the enables' values, clocked two walk engine registers
  # from another enable.)
  if {![llength $leaves]} {
    set straight {}
    foreach source $sources {
      if {[string match port:* $source]} continue
      set gate [$block findInst $source]
      set root [[$gate findITerm GCLK] getNet]
      if {[llength [$root getITerms]] <= 11} {
        lappend straight [list [distance $gate $inst] $source $root]
      }
    }
    if {![llength $straight]} {
      error "eco: no clock leaf under [join $sources {, }] for [$inst getName], and no gate of them with 10 loads or fewer"
    }
    lassign [lindex [lsort -real -index 0 $straight] 0] span source root
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    if {$old ne "NULL" && $old ne ""} {
      $pin disconnect
      lappend old_clocks $old
    }
    $pin connect $root
    puts "eco: [$inst getName] clocked straight by $source, [format %.1f $span] um away, which has no leaf buffers"
    continue
  }
  # only the best rank that the gates' trees offer
  set best [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 2}]]
  set leaves [lmap leaf $leaves {expr {[lindex $leaf 2] == $best ? $leaf : [continue]}}]
  # a twin whose input net has many loads, or three new buffers already, is taken only when no
  # other is left
  set near {}
  set crowded {}
  foreach leaf $leaves {
    set parent [[[lindex $leaf 0] findITerm A] getNet]
    set entry [list [distance [lindex $leaf 0] $inst] {*}$leaf]
    if {[llength [$parent getITerms]] > 20 || ([dict exists $added_on $parent] && [dict get $added_on $parent] >= 3)} {
      lappend crowded $entry
    } else {
      lappend near $entry
    }
  }
  if {![llength $near]} {
    set near $crowded
  }
  if {![llength $near]} {
    error "eco: no clock leaf under $source for [$inst getName]"
  }
  set near [lsort -real -index 0 $near]
  set best ""
  set best_score 1e30
  foreach entry [lrange $near 0 11] {
    lassign $entry span leaf time rank
    set score [expr {abs($time - $latency_target) + 0.2 * $span}]
    if {$score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] leaf members
    if {$leaf eq $best && [llength $members] < 10 && [distance [lindex $members 0] $inst] <= 12.0} {
      lset groups $index 1 [concat $members [list $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $best [list $inst]]
    dict incr added_on [[$best findITerm A] getNet]
  }
}

set cells_clocked [record_cells]

# Where more than three new leaf buffers would share one twin's input net, they hang on a copy of
# that net's driver instead, fed from the driver's own input and placed among them, so that the base
# registers under the net keep their load. Eleven new buffers on one net of the miss gate's tree
# had slowed its registers by 15 ps.
set feeds [dict create]
set copies 0
set new_on [dict create]
foreach group $groups {
  dict incr new_on [[[lindex $group 0] findITerm A] getNet]
}
proc feed_of {parent} {
  if {[dict exists $::feeds $parent]} {
    return [dict get $::feeds $parent]
  }
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [dict get $::new_on $parent] <= 3} {
    dict set ::feeds $parent $parent
    return $parent
  }
  set original [$driver getInst]
  set copy [make_cell eco_clkfeed_$::copies [[$original getMaster] getName]]
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $::block eco_clkfeed_net_$::copies]
  $net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  lassign [$original getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr ::copies
  dict set ::feeds $parent $net
  return $net
}

set count 0
foreach group $groups {
  lassign $group leaf members
  set master [[$leaf getMaster] getName]
  if {![string match BUFx12f* $master] && ![string match BUFx16f* $master]} {
    set master BUFx12f_ASAP7_75t_L
  }
  set buffer [make_cell eco_clkbuf_$count $master]
  set net [odb::dbNet_create $block eco_clknet_$count]
  [$buffer findITerm A] connect [feed_of [[$leaf findITerm A] getNet]]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $members {
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    if {$old ne "NULL" && $old ne ""} {
      $pin disconnect
      lappend old_clocks $old
    }
    $pin connect $net
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  # among its registers, so that their clock slew stays low; the twin's net carries the longer wire
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr count
}
# each copy stands among the new leaf buffers that it feeds
dict for {parent feed} $feeds {
  if {$feed eq $parent} continue
  set x 0
  set y 0
  set loads [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  foreach load $loads {
    lassign [$load getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set copy [[$feed getFirstOutput] getInst]
  $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}
puts "eco: [llength $clock_requests] registers on $count new leaf buffers, fed by $copies copies of their twins' drivers"
place_changed $cells_clocked

# clock buffers and gates left without loads by the moves
set queue [lsort -unique $old_clocks]
set swept_clock 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} continue
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] && ![string match $clock_gate_pattern $master]} continue
  set input [[$inst findITerm [expr {[string match $clock_gate_pattern $master] ? "CLK" : "A"}]] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept_clock
  lappend queue $input
}
puts "eco: $swept_clock clock buffers and gates without loads removed"

# scan: test enable and chain place from the nearest scan register, which then feeds the new one
# registers of the core clock only, since every new register is one
set registers [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers
    && ![string match u_ring_* [$inst getName]] && ![string match u_cfg_regs* [$inst getName]] ? $inst : [continue]}
}]
proc nearest {cells inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}
# each new register goes into a chain just ahead of its nearest scan register, which then takes the
# new register's output as its scan input
set chained {}
foreach inst $new_registers {
  set after [nearest [concat $registers $chained] $inst]
  [$inst findITerm SE] connect [[[nearest $registers $inst] findITerm SE] getNet]
  set scan_in [$after findITerm SI]
  set link [$scan_in getNet]
  if {$link eq "NULL" || $link eq ""} {
    error "eco: [$after getName] has no scan input"
  }
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  lappend chained $inst
}
puts "eco: [llength $chained] registers joined to the chains"
global_connect

puts "eco: [destroy_touched $nets_before] nets to route again"
timed "global routing" {
  global_route -end_incremental -allow_congestion
}

# repair of the new logic on global-route estimates; the base layout's cells keep masters and places
estimate_parasitics -global_routing
report_slack_estimate patched
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
set cells_patched [record_cells]
set nets_patched [record_nets]
global_route -start_incremental
timed "repair" {
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 20
  unset_case_analysis [get_ports scan_en]
}
place_changed $cells_patched
puts "eco: [destroy_touched $nets_patched] nets to route again after repair"
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -global_routing
report_slack_estimate repaired
save_eco 1_patched
