# run as: sta -no_init -exit scripts/kit_update_check.tcl, with KIT_INSTALLED, KIT_DIR, KIT_CAP_SCALE and KIT_TOP_METAL set
foreach name {KIT_INSTALLED KIT_DIR KIT_CAP_SCALE KIT_TOP_METAL} {
  if {![info exists ::env($name)]} {
    puts "FAIL  kit update check: $name is not set"
    exit 1
  }
}
set installed $::env(KIT_INSTALLED)
set derived $::env(KIT_DIR)
set scale $::env(KIT_CAP_SCALE)
set top_metal $::env(KIT_TOP_METAL)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc lines_of {path} {
  if {![file readable $path]} {
    fail "$path can't be read"
    return {}
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  split $text "\n"
}

proc scaled {old new} {
  if {![string is double -strict $old] || ![string is double -strict $new]} {
    return 0
  }
  if {$old == 0} {
    return [expr {$new == 0}]
  }
  expr {abs($new / $old - $::scale) < 1e-6}
}

# layer RC: capacitance of M1 to the top metal and of the plain wire values scaled, every other character kept
set old_lines [lines_of $installed/setRC.tcl]
set new_lines [lines_of $derived/setRC.tcl]
if {[llength $old_lines] != [llength $new_lines]} {
  fail "setRC.tcl: [llength $new_lines] lines against [llength $old_lines] installed"
} else {
  set changed 0
  foreach old $old_lines new $new_lines {
    set expected [expr {
      ([regexp {^\s*set_layer_rc\s.*-layer\s+M(\d+)\s} $old -> metal] && $metal >= 1 && $metal <= $top_metal)
      || [regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance} $old]}]
    if {$expected} {
      regexp {^(.*-capacitance\s+)(\S+)(.*)$} $old -> old_head old_value old_tail
      if {![regexp {^(.*-capacitance\s+)(\S+)(.*)$} $new -> new_head new_value new_tail]
          || $old_head ne $new_head || $old_tail ne $new_tail || ![scaled $old_value $new_value]} {
        fail "setRC.tcl: '$new' is not '$old' with the capacitance times $scale"
      } else {
        incr changed
      }
    } elseif {$old ne $new} {
      fail "setRC.tcl: '$new' differs from the installed '$old'"
    }
  }
  if {$changed != $top_metal + 2} {
    fail "setRC.tcl: $changed capacitances scaled, [expr {$top_metal + 2}] expected"
  } else {
    puts "pass  setRC.tcl: $changed capacitances times $scale, every other line as installed"
  }
}

# extraction rules: coupling and fringe of wires on M1 to the top metal scaled, distances, resistance and all else kept
set old_lines [lines_of $installed/rcx_patterns.rules]
set new_lines [lines_of $derived/rcx_patterns.rules]
if {[llength $old_lines] != [llength $new_lines]} {
  fail "rcx_patterns.rules: [llength $new_lines] lines against [llength $old_lines] installed"
} else {
  set metal 0
  set resistance_table 0
  set number 0
  set errors 0
  set counts [dict create]
  foreach old $old_lines new $new_lines {
    incr number
    if {[regexp {^Metal\s+(\d+)\s+(\w+)} $old -> metal table]} {
      set resistance_table [expr {$table eq "RESOVER"}]
    }
    set row [expr {[llength $old] == 4 && [string is double -strict [lindex $old 0]]}]
    if {$row && $metal >= 1 && $metal <= $top_metal && !$resistance_table} {
      if {[llength $new] != 4 || [lindex $old 0] ne [lindex $new 0] || [lindex $old 3] ne [lindex $new 3]
          || ![scaled [lindex $old 1] [lindex $new 1]] || ![scaled [lindex $old 2] [lindex $new 2]]} {
        if {[incr errors] <= 5} {
          fail "rcx_patterns.rules:$number (M$metal): '$new' is not '$old' with coupling and fringe times $scale"
        }
      } else {
        dict incr counts $metal
      }
    } elseif {$old ne $new} {
      if {[incr errors] <= 5} {
        fail "rcx_patterns.rules:$number (M$metal): '$new' differs from the installed '$old'"
      }
    }
  }
  for {set layer 1} {$layer <= $top_metal} {incr layer} {
    if {![dict exists $counts $layer]} {
      fail "rcx_patterns.rules: no capacitance row of M$layer"
      incr errors
    }
  }
  if {$errors > 5} {
    fail "rcx_patterns.rules: $errors lines wrong in all"
  } elseif {!$errors} {
    puts "pass  rcx_patterns.rules: [tcl::mathop::+ {*}[dict values $counts]] capacitance rows times $scale on M1 to M$top_metal, every other line as installed"
  }
}

# banned list against the timer's own reading of the Liberty pins
set library_files [glob -nocomplain $installed/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*]
if {![llength $library_files]} {
  fail "no SS Liberty of the three thresholds in $installed"
}
foreach path $library_files {
  read_liberty $path
}
set expected {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  set inputs 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      incr inputs
    }
  }
  if {[string match *xp33* $name] || ([regexp {^(AOI|OAI)} $name] && $inputs >= 6)} {
    lappend expected $name
  }
}
set expected [lsort -unique $expected]
set listed [lsort [lsearch -all -inline -not [lines_of $derived/banned_cells.txt] ""]]
set missing [lmap name $expected {expr {$name in $listed ? [continue] : $name}}]
set extra [lmap name $listed {expr {$name in $expected ? [continue] : $name}}]
if {[llength $missing] || [llength $extra] || ![llength $expected]} {
  fail "banned_cells.txt: [llength $missing] cells missing ([lrange $missing 0 4]), [llength $extra] not banned ([lrange $extra 0 4])"
} else {
  puts "pass  banned_cells.txt: the [llength $listed] cells that the Liberty query gives"
}

if {$failures} {
  puts "FAIL  kit update check: $failures failures in $derived"
  exit 1
}
puts "pass  kit update check: $derived"
