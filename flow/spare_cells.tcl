set stage_corners ss
source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/6_stitch.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

if {![llength $spare_group]} {
  error "spare cells: the settings name no spare group"
}

# rows, as the area that standard cells may take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
}

# A place is taken when its row holds a whole group there, moved left within the row if need be.
set group_width 0
foreach name [concat $spare_tie $spare_group] {
  set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "spare cells: no library cell $name"
  }
  incr group_width [$master getWidth]
}
proc free_place {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 site
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1 && $x1 - $x0 >= $::group_width} {
      set x [expr {min($x, $x1 - $::group_width)}]
      return [list [expr {$x0 + ($x - $x0) / $site * $site}] $y0]
    }
  }
  return {}
}

# the grid over the rows
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [free_place $x $y]
    if {[llength $place]} {
      lappend places [concat $place grid]
    }
  }
}

# more beside the units where fixes are likeliest: each group of eight walkers, the merge and
# each port's strip, at the centroid of the unit's placed cells
proc unit_key {name} {
  set plain [string map [list \\ ""] $name]
  if {[regexp {^u_walk\.g_walker\[([0-9]+)\]\.} $plain -> walker]} {
    return "walker_group [expr {$walker / 8}]"
  }
  if {[string first u_walk.u_merge. $plain] == 0} {
    return "merge 0"
  }
  if {[regexp {^u_lookup\.g_port\[([0-9]+)\]\.} $plain -> port]} {
    return "port $port"
  }
  return ""
}
set sums [dict create]
foreach inst [$block getInsts] {
  set key [unit_key [$inst getName]]
  if {$key eq ""} continue
  set box [$inst getBBox]
  dict update sums $key sum {
    if {![info exists sum]} { set sum {0 0 0} }
    lassign $sum sx sy count
    set sum [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2}] [expr {$sy + ([$box yMin] + [$box yMax]) / 2}] [incr count]]
  }
}
dict for {unit extra} $spare_extra {
  set found 0
  foreach key [lsort -dictionary [dict keys $sums "$unit *"]] {
    lassign [dict get $sums $key] sx sy count
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    # the groups of one unit stand in a short column about its centroid, each in the nearest free row
    for {set index 0} {$index < $extra} {incr index} {
      set y [expr {round($cy + ($index - ($extra - 1) / 2.0) * 3.0 * $dbu)}]
      set place {}
      for {set step 0} {$step < 200 && ![llength $place]} {incr step} {
        foreach dx [list [expr {$step * $group_width}] [expr {-$step * $group_width}]] {
          if {![llength $place]} {
            set place [free_place [expr {round($cx + $dx)}] $y]
          }
        }
      }
      if {![llength $place]} {
        error "spare cells: no free row near $key"
      }
      lappend places [concat $place [string map {" " _} $key]]
    }
    incr found
  }
  if {!$found} {
    error "spare cells: no placed cell of unit $unit"
  }
}

# each group: a tie cell whose net holds every input low, and the spares beside it; outputs stay open
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set report [open $report_dir/spare_cells.rpt w]
set group 0
set spares 0
foreach place $places {
  lassign $place x y reason
  set tie_name spare_${group}_tie
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt] $tie_name]
  set net [odb::dbNet_create $block spare_${group}_low]
  [$tie getFirstOutput] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  set index 0
  foreach name $spare_group {
    set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # a spare flop stays free, because the tree builder stops at a flop that may not be touched
    if {![string match DFF* $name]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    incr index
    incr spares
  }
  $net setDoNotTouch 1
  puts $report [format "group %3d  %-16s %9.3f %9.3f" $group $reason [expr {double([lindex $place 0]) / $dbu}] [expr {double($y) / $dbu}]]
  incr group
}
global_connect
close $report

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells }
}
puts [format "spare cells: %d groups, %d spares and %d tie cells among %d cells" $group $spares $group $cells]

save_stage 6_spare
