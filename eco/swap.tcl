source [file dirname [info script]]/common.tcl

read_db $frozen_dir/final.odb
set ::clock_tree_built 1
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the frozen layout with the installed and the raised rules
timed "extraction of the frozen layout" {
  load_extracted $platform_dir/rcx_patterns.rules frozen_installed
  report_slack frozen_installed
  load_extracted $eco_rcx_rules frozen_raised
  report_slack frozen_raised
}

# replacements by banned cell
set recipes [dict create]
set channel [open $eco_dir/replacements.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line banned kind detail
  dict set recipes $banned [list $kind $detail]
}
close $channel

remove_fillers
set cells_before [record_cells]
save_frozen_cells $cells_before
set nets_before [record_nets]
set tree [tree_cells]
global_route -start_incremental

set swapped 0
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $recipes $master]} continue
  set name [$inst getName]
  if {$name in $tree} {
    error "eco: banned cell $master in the clock tree ($name)"
  }
  lassign [dict get $recipes $master] kind detail
  if {$kind eq "swap"} {
    if {![replace_cell $name $detail]} {
      error "eco: $name can't become $detail"
    }
    incr swapped
    continue
  }

  # a split: the last cell takes the name and the output, the others come beside it
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [expr {[$iterm isOutputSignal] ? "@out" : [[$iterm getMTerm] getName]}] [$net getName]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  delete_instance $name
  set count 0
  foreach element $detail {
    lassign $element cell mapping
    incr count
    set part [expr {$count == [llength $detail] ? $name : "${name}_split$count"}]
    make_instance $part $cell
    foreach {pin net} $mapping {
      if {![dict exists $nets $net]} {
        set internal "${name}_$net"
        make_net $internal
        dict set nets $net $internal
      }
      connect_pin [dict get $nets $net] $part/$pin
    }
    set new [$block findInst $part]
    $new setLocation {*}$location
    $new setOrient $orient
    $new setPlacementStatus PLACED
  }
  incr split
}
puts "eco: $swapped banned cells swapped for a permitted drive, $split split into permitted cells"
global_connect

timed "legal placement" {
  place_changed $cells_before
}
puts "eco: [destroy_touched $nets_before] nets to route again"
timed "routing" {
  global_route -end_incremental -allow_congestion
  route_touched swap
}
save_eco 1_swapped
