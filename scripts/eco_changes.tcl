# run as: tclsh scripts/eco_changes.tcl FROZEN.def ECO.def REPORT
lassign $argv frozen_def eco_def report

# components of a DEF: name -> {master x y orient}, fill and taps left out
proc components {path} {
  if {![file readable $path]} {
    puts stderr "eco changes: $path can't be read"
    exit 1
  }
  set channel [open $path]
  set cells [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS\s+\d+} $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set current $name
      dict set cells $name [list $master {} {} {}]
    }
    if {[regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> - x y orient]} {
      dict set cells $current [list [lindex [dict get $cells $current] 0] $x $y $orient]
    }
  }
  close $channel
  if {!$inside || ![dict size $cells]} {
    puts stderr "eco changes: no COMPONENTS in $path"
    exit 1
  }
  dict filter $cells script {name data} {expr {![regexp {^(FILLER|TAPCELL)} [lindex $data 0]]}}
}

proc family {master} {
  if {[regexp {^(\w+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> family]} {
    return $family
  }
  return $master
}

set frozen [components $frozen_def]
set eco [components $eco_def]
set counts [dict create]
proc count {family column} {
  global counts
  foreach key {added removed resized moved} {
    if {![dict exists $counts $family $key]} {
      dict set counts $family $key 0
    }
  }
  dict set counts $family $column [expr {[dict get $counts $family $column] + 1}]
}

dict for {name data} $frozen {
  lassign $data master x y orient
  if {![dict exists $eco $name]} {
    count [family $master] removed
    continue
  }
  lassign [dict get $eco $name] new_master new_x new_y new_orient
  if {$new_master ne $master} {
    count [family $master] resized
  }
  if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
    count [family $master] moved
  }
}
dict for {name data} $eco {
  if {![dict exists $frozen $name]} {
    count [family [lindex $data 0]] added
  }
}

# a resized cell counts under its frozen family; a swap of a family (a split cell's name kept) counts there too
set channel [open $report w]
puts $channel "Instances against the frozen layout ($frozen_def), fill and taps left out"
puts $channel ""
puts $channel [format "%-12s %8s %8s %8s %8s" family added removed resized moved]
set totals {0 0 0 0}
foreach family [lsort [dict keys $counts]] {
  set row [lmap key {added removed resized moved} {dict get $counts $family $key}]
  puts $channel [format "%-12s %8d %8d %8d %8d" $family {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $channel [format "%-12s %8d %8d %8d %8d" total {*}$totals]
puts $channel ""
puts $channel "[dict size $frozen] cells in the frozen layout, [dict size $eco] in the ECO layout"
close $channel
