# run as: tclsh eco/replacements.tcl KIT_DIR OUT_FILE
lassign $argv kit_dir out_file

proc fail {message} {
  puts stderr "replacements: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# truth table of a Liberty function over its input pins, bit i of the row index being input i
proc truth_table {function inputs} {
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  foreach name [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $inputs] {
    set expression [regsub -all "\\m$name\\M" $expression "\$value($name)"]
  }
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach name $inputs {
      set value($name) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $expression ? 1 : 0]
  }
  return $table
}

proc restrict {table inputs keep constant} {
  set result {}
  for {set row 0} {$row < (1 << [llength $keep])} {incr row} {
    set index 0
    set bit 0
    foreach name $inputs {
      set position [lsearch -exact $keep $name]
      set value [expr {$position < 0 ? $constant : ($row >> $position) & 1}]
      incr index [expr {$value << $bit}]
      incr bit
    }
    lappend result [lindex $table $index]
  }
  return $result
}

# minimal sets of inputs that force the monotone function to the value when set to it and the rest to its opposite
proc minimal_sets {table inputs value} {
  set count [llength $inputs]
  set forcing {}
  for {set mask 0} {$mask < (1 << $count)} {incr mask} {
    set row [expr {$value ? $mask : ((1 << $count) - 1) & ~$mask}]
    if {[lindex $table $row] == $value} {
      lappend forcing $mask
    }
  }
  set minimal {}
  foreach mask $forcing {
    set smallest 1
    foreach other $forcing {
      if {$other != $mask && ($other & $mask) == $other} {
        set smallest 0
        break
      }
    }
    if {$smallest} {
      lappend minimal [lmap name $inputs {expr {$mask >> [lsearch -exact $inputs $name] & 1 ? $name : [continue]}}]
    }
  }
  return $minimal
}

proc components {inputs sets} {
  set group [dict create]
  foreach name $inputs {
    dict set group $name $name
  }
  foreach set $sets {
    set first [dict get $group [lindex $set 0]]
    foreach name $set {
      set old [dict get $group $name]
      dict for {key value} $group {
        if {$value eq $old} {
          dict set group $key $first
        }
      }
    }
  }
  set result [dict create]
  foreach name $inputs {
    dict lappend result [dict get $group $name] $name
  }
  dict values $result
}

# read-once tree of a positive function: {leaf NAME}, {and CHILDREN}, {or CHILDREN}; empty where there is none
proc monotone_tree {table inputs} {
  if {[llength $inputs] == 1} {
    return [expr {$table eq {0 1} ? [list leaf [lindex $inputs 0]] : ""}]
  }
  foreach {operator value constant} {or 1 0 and 0 1} {
    set sets [minimal_sets $table $inputs $value]
    if {![llength $sets] || [lsearch -exact $sets {}] >= 0} {
      return ""
    }
    set parts [components $inputs $sets]
    if {[llength $parts] < 2} continue
    set children {}
    foreach part $parts {
      set child [monotone_tree [restrict $table $inputs $part $constant] $part]
      if {$child eq ""} {
        return ""
      }
      lappend children $child
    }
    return [list $operator $children]
  }
  return ""
}

proc shape {tree} {
  lassign $tree kind children
  if {$kind eq "leaf"} {
    return x
  }
  return "$kind\([join [lsort [lmap child $children {shape $child}]] ,]\)"
}

# leaves in the order of the sorted shape, so that two trees of one shape pair their pins by position
proc leaves {tree} {
  lassign $tree kind children
  if {$kind eq "leaf"} {
    return [list $children]
  }
  set keyed [lmap child $children {list [shape $child] $child}]
  concat {*}[lmap pair [lsort -index 0 $keyed] {leaves [lindex $pair 1]}]
}

# inverted flag and tree of a unate single-output function
proc cell_tree {table inputs} {
  set inverse [lmap bit $table {expr {!$bit}}]
  foreach {inverted candidate} [list 0 $table 1 $inverse] {
    set tree [monotone_tree $candidate $inputs]
    if {$tree ne "" && [tree_table $tree $inputs $inverted] eq $table} {
      return [list $inverted $tree]
    }
  }
  return ""
}

proc evaluate {tree values} {
  lassign $tree kind children
  switch $kind {
    leaf { return [dict get $values $children] }
    and { foreach child $children { if {![evaluate $child $values]} { return 0 } }; return 1 }
    or { foreach child $children { if {[evaluate $child $values]} { return 1 } }; return 0 }
  }
}

proc tree_table {tree inputs inverted} {
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values [dict create]
    set bit 0
    foreach name $inputs {
      dict set values $name [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr {[evaluate $tree $values] ^ $inverted}]
  }
  return $table
}

proc drive {name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $name -> point whole - fraction]} {
    return 0
  }
  if {$point eq "p"} {
    return [expr "0.$whole"]
  }
  expr {$fraction eq "" ? $whole : "$whole.$fraction"}
}

proc vt {name} {
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
  return $flavour
}

# the kit's cells
set banned [dict create]
foreach name [read_lines $kit_dir/banned_cells.txt] {
  dict set banned $name 1
}
set cells [dict create]
foreach line [read_lines $kit_dir/cells.tsv] {
  set fields [split $line "\t"]
  lassign $fields name inputs output function
  if {[llength $fields] != 4 || $function eq "" || ![llength $inputs] || [llength $inputs] > 9} continue
  if {[regexp {^(TIE|HB|CKINVDC|ICG|DFF|SDF|DHL|DLL|ASYNC|FA|HA|MAJ|XOR|XNOR)} $name]} continue
  dict set cells $name [dict create inputs $inputs output $output table [truth_table $function $inputs]]
}

# permitted cells by threshold, inversion and tree shape
set library [dict create]
dict for {name data} $cells {
  if {[dict exists $banned $name]} continue
  set found [cell_tree [dict get $data table] [dict get $data inputs]]
  if {$found eq ""} continue
  lassign $found inverted tree
  dict set cells $name tree $found
  dict lappend library [list [vt $name] $inverted [shape $tree]] $name
}

# the weakest permitted drive at least as strong as the banned one, else the strongest below it
proc pick {candidates minimum} {
  set sorted [lsort -real -index 1 [lmap name $candidates {list $name [drive $name]}]]
  foreach pair $sorted {
    if {[lindex $pair 1] >= $minimum} {
      return [lindex $pair 0]
    }
  }
  lindex $sorted end 0
}

# paths to the gates below the root whose inputs are all leaves
proc leaf_gates {tree path} {
  lassign [lindex $tree {*}$path] kind children
  if {$kind eq "leaf"} {
    return {}
  }
  if {[llength $path] && [lsearch -index 0 -not $children leaf] < 0} {
    return [list $path]
  }
  set found {}
  for {set i 0} {$i < [llength $children]} {incr i} {
    lappend found {*}[leaf_gates $tree [concat $path 1 $i]]
  }
  return $found
}

# cheapest network for a tree: {cells {{master {PIN NET ...}} ...}}, with the output net "@out"
proc network {tree inverted flavour minimum next} {
  global library cells
  set best ""
  set key [list $flavour $inverted [shape $tree]]
  if {[dict exists $library $key]} {
    set master [pick [dict get $library $key] $minimum]
    set mapping {}
    foreach pin [leaves [lindex [dict get $cells $master tree] 1]] net [leaves $tree] {
      lappend mapping $pin $net
    }
    lappend mapping [dict get $cells $master output] @out
    set best [list [list $master $mapping]]
  }
  # factor a gate of inputs alone into a cell of its own
  foreach path [leaf_gates $tree {}] {
    set child [lindex $tree {*}$path]
    set inner [network $child 0 $flavour 0 [expr {$next + 1}]]
    if {$inner eq "" || [llength $inner] != 1} continue
    set net "n$next"
    set outer [network [lset tree {*}$path [list leaf $net]] $inverted $flavour $minimum [expr {$next + 1}]]
    lset tree {*}$path $child
    if {$outer eq ""} continue
    set inner [list [list [lindex $inner 0 0] [string map [list @out $net] [lindex $inner 0 1]]]]
    set candidate [concat $inner $outer]
    if {$best eq "" || [llength $candidate] < [llength $best]} {
      set best $candidate
    }
  }
  # an inverter behind the positive cell of the same tree
  if {$inverted && [dict exists $library [list $flavour 0 [shape $tree]]]} {
    set inner [network $tree 0 $flavour 0 [expr {$next + 1}]]
    set inverter [pick [dict get $library [list $flavour 1 x]] $minimum]
    if {$inner ne "" && [llength $inner] == 1} {
      set net "n$next"
      set candidate [list [list [lindex $inner 0 0] [string map [list @out $net] [lindex $inner 0 1]]] \
        [list $inverter [list [lindex [dict get $cells $inverter inputs] 0] $net [dict get $cells $inverter output] @out]]]
      if {$best eq "" || [llength $candidate] < [llength $best]} {
        set best $candidate
      }
    }
  }
  return $best
}

# the network's truth table over the banned cell's inputs
proc network_table {network inputs} {
  global cells
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values [dict create]
    set bit 0
    foreach name $inputs {
      dict set values $name [expr {($row >> $bit) & 1}]
      incr bit
    }
    foreach element $network {
      lassign $element master mapping
      set index 0
      set bit 0
      foreach pin [dict get $cells $master inputs] {
        incr index [expr {[dict get $values [dict get $mapping $pin]] << $bit}]
        incr bit
      }
      dict set values [dict get $mapping [dict get $cells $master output]] [lindex [dict get $cells $master table] $index]
    }
    lappend table [dict get $values @out]
  }
  return $table
}

set channel [open $out_file w]
foreach name [lsort [dict keys $banned]] {
  if {![dict exists $cells $name]} {
    fail "$name: no single-output function in the kit"
  }
  set inputs [dict get $cells $name inputs]
  set table [dict get $cells $name table]
  set output [dict get $cells $name output]
  # same pins and function, another drive
  set swap ""
  dict for {other data} $cells {
    if {[dict exists $banned $other] || [vt $other] ne [vt $name]} continue
    if {[dict get $data inputs] eq $inputs && [dict get $data output] eq $output && [dict get $data table] eq $table} {
      lappend swap $other
    }
  }
  if {[llength $swap]} {
    puts $channel [list $name swap [pick $swap [drive $name]]]
    continue
  }
  set found [cell_tree $table $inputs]
  if {$found eq ""} {
    fail "$name: not a read-once function, so no split is found"
  }
  lassign $found inverted tree
  set network [network $tree $inverted [vt $name] [drive $name] 1]
  if {$network eq ""} {
    fail "$name: no network of permitted cells"
  }
  if {[network_table $network $inputs] ne $table} {
    fail "$name: the split differs from the cell's function"
  }
  puts $channel [list $name split $network]
}
close $channel
puts "replacements: [dict size $banned] banned cells, written to $out_file"
