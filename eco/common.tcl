source [file dirname [info script]]/../flow/load.tcl

set frozen_dir $::env(FROZEN_DIR)
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(KIT_DIR)
set eco_rcx_rules $kit_dir/rcx_patterns.rules
set report_dir $eco_dir/reports
file mkdir $report_dir

# the raised layer RC in place of the platform's, for every estimate
proc read_eco_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  source $::kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  flow_hook constraints
}

proc read_ban_list {} {
  set channel [open $::kit_dir/banned_cells.txt]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  if {![llength $names]} {
    error "eco: $::kit_dir/banned_cells.txt lists no cell"
  }
  return $names
}

# extracted parasitics at both corners
proc load_extracted {rules name} {
  set spef $::eco_dir/$name.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# worst setup and hold of each corner in the functional mode
proc report_slack {name} {
  set_case_analysis 0 [get_ports scan_en]
  set file $::report_dir/$name.rpt
  set channel [open $file w]
  set summary {}
  foreach corner {ss ff} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 1}
      puts $channel "== $corner $side\n$text"
      set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
      if {![llength $slacks]} {
        error "eco: no $side slack at $corner in the report"
      }
      set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
      lappend summary "$corner [expr {$side eq "max" ? "setup" : "hold"}] $worst"
    }
  }
  with_output_to_variable text {report_tns -max -digits 1}
  puts $channel "== tns\n$text"
  close $channel
  unset_case_analysis [get_ports scan_en]
  puts "eco: $name: [join $summary {, }] ps, [string trim $text]"
}

# pins of a net with their cells' places and pin shapes, so that a resized cell with moved pins counts as a change
proc pin_shapes {mterm} {
  set key [list [[$mterm getMaster] getName] [$mterm getName]]
  if {![info exists ::shape_cache($key)]} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::shape_cache($key) [lsort $shapes]
  }
  return $::shape_cache($key)
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [pin_shapes [$iterm getMTerm]]]
  }
  lsort $pins
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}
  }
}

proc record_nets {} {
  set pins [dict create]
  foreach net [signal_nets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# wires off every net whose pins changed since the record, for the router to draw again
proc destroy_touched {before} {
  set touched 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# legal placement in which only new and resized cells and the given ones may move
proc place_changed {before {free {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $free} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "eco: [llength $locked] cells held in place"
}

proc tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]
        || [string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend cells $name
    }
  }
  return $cells
}

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "eco: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc save_eco {name} {
  write_db $::eco_dir/$name.odb
  write_def $::eco_dir/$name.def
}

# one round of repair on the extracted wires: slew and load, setup in the functional mode,
# then hold with the scan enable free and held
proc repair_round {setup_margin} {
  set cells_before [record_cells]
  set nets_before [record_nets]
  set tree [tree_cells]
  set_dont_touch $tree
  flow_hook repair_timing
  global_route -start_incremental
  timed "repair" {
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 3
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin 3
    unset_case_analysis [get_ports scan_en]
  }
  place_changed $cells_before

  set added 0
  set resized 0
  set cells_after [record_cells]
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  puts "eco: repair added $added cells, removed $removed and resized $resized"
  puts "eco: [destroy_touched $nets_before] nets to route again"
  global_route -end_incremental -allow_congestion
  unset_dont_touch $tree
}

# masters of the frozen layout, so that later steps know which cells the ECO placed or resized
proc save_frozen_cells {cells} {
  set channel [open $::eco_dir/frozen_cells.txt w]
  dict for {name master} $cells {
    puts $channel [list $name $master]
  }
  close $channel
}

proc read_frozen_cells {} {
  set channel [open $::eco_dir/frozen_cells.txt]
  set cells [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set cells {*}$line
  }
  close $channel
  if {![dict size $cells]} {
    error "eco: $::eco_dir/frozen_cells.txt holds no cell"
  }
  return $cells
}

# marker boxes of a router report as {layer x1 y1 x2 y2}
proc read_markers {report} {
  if {![file readable $report]} {
    error "eco: the router wrote no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    lappend markers [list $layer $x1 $y1 $x2 $y2]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "eco: $report holds markers without a box"
  }
  return $markers
}

proc near_markers {inst markers reach} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach marker $markers {
    lassign $marker - x1 y1 x2 y2
    if {[$box xMax] >= ($x1 - $reach) * $dbu && [$box xMin] <= ($x2 + $reach) * $dbu
        && [$box yMax] >= ($y1 - $reach) * $dbu && [$box yMin] <= ($y2 + $reach) * $dbu} {
      return 1
    }
  }
  return 0
}

# Destroying the wires under a marker did not clear the end-of-line markers where the ECO had placed
# a cell against a pin of an unchanged flop. Cells that the ECO placed or resized at a marker therefore
# move away with padding on both sides, and every net with a pin near the marker is routed again.
proc free_markers {markers padding} {
  set frozen [read_frozen_cells]
  set tree [tree_cells]
  set cells_before [record_cells]
  set nets_before [record_nets]
  set moved {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![near_markers $inst $markers 1.5]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    set name [$inst getName]
    if {$name in $tree || [$inst getPlacementStatus] ne "PLACED" || ![near_markers $inst $markers 0.3]} continue
    if {![dict exists $frozen $name] || [dict get $frozen $name] ne [$master getName]} {
      lappend moved $inst
    }
  }
  global_route -start_incremental
  set names {}
  if {[llength $moved]} {
    set names [lmap inst $moved {$inst getName}]
    set_placement_padding -instances $names -left $padding -right $padding
    place_changed $cells_before $moved
    set_placement_padding -instances $names -left 0 -right 0
  }
  set destroyed [destroy_touched $nets_before]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: [llength $moved] cells moved off [llength $markers] markers ([join $names {, }]), $destroyed nets to route again"
}

# detailed route until no marker is left
proc route_touched {name} {
  set report $::report_dir/${name}_drc.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [read_markers $report]
    puts "eco: routing attempt $attempt left [llength $markers] markers"
    if {![llength $markers]} return
    if {$attempt < 3} {
      free_markers $markers $attempt
    }
  }
  error "eco: [llength $markers] router markers are left, see $report"
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    error "eco: no $side slack in '$text'"
  }
  return $slack
}
