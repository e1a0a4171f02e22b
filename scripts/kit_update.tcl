# run as: tclsh scripts/kit_update.tcl PLATFORM_DIR OUT_DIR ?CAP_SCALE? ?TOP_METAL?
lassign $argv platform_dir out_dir cap_scale top_metal
if {$cap_scale eq ""} { set cap_scale 1.12 }
if {$top_metal eq ""} { set top_metal 7 }
file mkdir $out_dir

proc fail {message} {
  puts stderr "kit update: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# cells, input pins and output functions of one Liberty file
proc read_liberty_cells {path} {
  set cells [dict create]
  set stack {}
  set cell ""
  set pin ""
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    if {[string first "\{" $line] < 0 && [string first "\}" $line] < 0
        && ![regexp {^\s*(direction|function)\s*:} $line]} continue
    set code [regsub -all {"[^"]*"} $line {""}]
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group name]} {
      set name [string trim $name {" }]
      lappend stack $group
      switch $group {
        cell { set cell $name; dict set cells $cell [dict create inputs {} outputs {}] }
        pin { set pin $name; set direction ""; set function "" }
      }
      set code [regsub {^[^\{]*\{} $code ""]
    }
    if {[lindex $stack end] eq "pin"} {
      regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
      regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function
    }
    set opens [regexp -all {\{} $code]
    set closes [regexp -all {\}} $code]
    if {$opens} {
      fail "$path:$number: a group opens where none was expected"
    }
    for {set i 0} {$i < $closes} {incr i} {
      if {![llength $stack]} {
        fail "$path:$number: a brace closes no group"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "pin" && [lindex $stack end] eq "cell"} {
        switch $direction {
          input { dict with cells $cell { lappend inputs $pin } }
          output { dict with cells $cell { lappend outputs $pin $function } }
          "" { fail "$path: pin $cell/$pin has no direction" }
        }
      }
    }
  }
  if {[llength $stack]} {
    fail "$path: [llength $stack] groups left open"
  }
  if {![dict size $cells]} {
    fail "$path: no cell"
  }
  return $cells
}

# standard cells of the three thresholds, every corner
set library_files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_*.lib*]]
if {[llength $library_files] < 3} {
  fail "no standard-cell Liberty under $platform_dir/lib/NLDM"
}
set cells [dict create]
foreach path $library_files {
  dict for {name data} [read_liberty_cells $path] {
    if {[dict exists $cells $name] && [dict get $cells $name] ne $data} {
      fail "$name has other pins or functions in [file tail $path]"
    }
    dict set cells $name $data
  }
}

# banned: every xp33 drive, and every AOI or OAI cell of six inputs or more
set banned {}
set summary [dict create]
set thresholds [dict create]
dict for {name data} $cells {
  set inputs [llength [dict get $data inputs]]
  set reasons {}
  if {[string match *xp33* $name]} {
    lappend reasons xp33
  }
  if {[regexp {^(AOI|OAI)} $name] && $inputs >= 6} {
    lappend reasons wide
  }
  if {![llength $reasons]} continue
  lappend banned $name
  if {![regexp {^(\w+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> family drive vt]} {
    fail "$name: no family, drive and threshold in the name"
  }
  set key [list $family $drive]
  dict set summary $key [list $inputs [join $reasons ", "]]
  dict lappend thresholds $key $vt
}
set banned [lsort $banned]

set channel [open $out_dir/banned_cells.txt w]
puts $channel [join $banned "\n"]
close $channel

set channel [open $out_dir/banned_summary.txt w]
puts $channel [format "%-10s %-6s %6s  %-10s %s" family drive inputs thresholds reason]
set families [dict create]
foreach key [lsort [dict keys $summary]] {
  lassign $key family drive
  lassign [dict get $summary $key] inputs reasons
  set vts [lsort [dict get $thresholds $key]]
  puts $channel [format "%-10s %-6s %6d  %-10s %s" $family $drive $inputs [join $vts ,] $reasons]
  dict incr families $family [llength $vts]
}
puts $channel ""
puts $channel "[llength $banned] cells in [dict size $families] families, from [llength $library_files] Liberty files"
close $channel

# pins and functions for the replacement search
set channel [open $out_dir/cells.tsv w]
dict for {name data} $cells {
  dict with data {
    puts $channel [join [list $name [join $inputs " "] {*}$outputs] "\t"]
  }
}
close $channel

# layer RC for the estimates; the plain wire values are averages over the signal layers, so they rise too
set scaled_layers {}
for {set metal 1} {$metal <= $top_metal} {incr metal} {
  lappend scaled_layers M$metal
}
set lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] "\n"] {
  set scale [expr {
    ([regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer] && $layer in $scaled_layers)
    || [regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance} $line]}]
  if {$scale && [regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
    set line "$head[format %.6E [expr {$value * $cap_scale}]]$tail"
  }
  lappend lines $line
}
set channel [open $out_dir/setRC.tcl w]
puts -nonewline $channel [join $lines "\n"]
close $channel

# extraction rules: coupling and fringe columns of every capacitance table of a wire on the scaled layers
set lines {}
set metal 0
set resistance_table 0
foreach line [split [read_text $platform_dir/rcx_patterns.rules] "\n"] {
  if {[regexp {^Metal\s+(\d+)\s+(\w+)} $line -> metal table]} {
    set resistance_table [expr {$table eq "RESOVER"}]
  } elseif {$metal >= 1 && $metal <= $top_metal && !$resistance_table
            && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set line [join [list $distance [format %.9g [expr {$coupling * $cap_scale}]] \
      [format %.9g [expr {$fringe * $cap_scale}]] $resistance] " "]
  }
  lappend lines $line
}
set channel [open $out_dir/rcx_patterns.rules w]
puts -nonewline $channel [join $lines "\n"]
close $channel

puts "kit update: [llength $banned] banned cells, layer RC and rules scaled by $cap_scale on M1 to M$top_metal, in $out_dir"
