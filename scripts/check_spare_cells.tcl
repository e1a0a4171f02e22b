source [file dirname [info script]]/../flow/settings.tcl

if {![llength $spare_group]} {
  puts "FAIL  spare cells: the settings name no spare group"
  exit 1
}
if {[catch {
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $cell_vt {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  puts "FAIL  spare cells: the layout can't be read: $message"
  exit 1
}
set block [ord::get_db_block]

# spares by name, with their ties, among the standard cells other than taps and fill
set cells 0
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[regexp {^spare_[0-9]+_tie$} [$inst getName]]} {
    lappend ties $inst
  } elseif {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set kinds [dict create]
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr kinds [regsub {_ASAP7_75t_.*} $master ""]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![tie_driven $net]} {
        lappend faults "$name/$pin floats"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend faults "$name/$pin drives [$net getName]"
    }
  }
}

# the mix that the settings give, in each group
set expected [dict create]
foreach kind $spare_group {
  dict incr expected $kind [llength $ties]
}
set mix_faults {}
foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $kinds]]] {
  set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
  if {$found != $want} {
    lappend mix_faults "$kind $found of $want"
  }
}

# the list for metal-only fixes, when asked for
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set list [open $::env(SPARE_LIST) w]
  puts $list "# spare cells of [file tail $::env(LAYOUT_DEF)], written by scripts/check_spare_cells.tcl (make cp-spare-list)"
  puts $list [format "%-16s %-24s %10s %10s %s" instance cell x_um y_um orientation]
  set by_name [dict create]
  foreach inst [concat $ties $spares] {
    dict set by_name [$inst getName] $inst
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    puts $list [format "%-16s %-24s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  close $list
}

set share [expr {$cells ? 100.0 * ([llength $spares] + [llength $ties]) / $cells : 0.0}]
puts [format "spare cells: %d groups, %d spares and %d tie cells, %.2f%% of %d standard cells" \
  [llength $ties] [llength $spares] [llength $ties] $share $cells]
puts "spare mix: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
verdict spare_count [expr {[llength $ties] > 0 && $share >= 0.8 && $share <= 1.5}] [format "%.2f%% of the standard cells (0.8 to 1.5)" $share]
verdict spare_mix [expr {[llength $mix_faults] == 0}] [expr {[llength $mix_faults] ? $mix_faults : "every group holds the settings' mix"}]
verdict spare_pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 4]" : "every input held by a tie cell, every output open"}]
exit [expr {$failures ? 1 : 0}]
