#!/usr/bin/env tclsh

set top grosseto_tlb
set netlist_file ""
set lef_file ""
set liberty_files {}
set sdc_files {}
foreach {option value} $argv {
  switch -- $option {
    --top { set top $value }
    --netlist { set netlist_file $value }
    --lef { set lef_file $value }
    --liberty { lappend liberty_files $value }
    --sdc { lappend sdc_files $value }
    default { error "unknown option '$option'" }
  }
}

set failures 0
proc fail {file message} {
  puts "FAIL [file tail $file]: $message"
  incr ::failures
}

proc read_text {file} {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    error "missing or empty file '$file'"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# bits of a range, msb first
proc range_bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# compare {bit direction} pairs of a view with the netlist's
proc compare_bits {file view_bits} {
  set missing {}
  set extra {}
  set wrong {}
  dict for {bit direction} $::port_bits {
    if {![dict exists $view_bits $bit]} {
      lappend missing $bit
    } elseif {[dict get $view_bits $bit] ne $direction} {
      lappend wrong "$bit [dict get $view_bits $bit] (netlist $direction)"
    }
  }
  dict for {bit direction} $view_bits {
    if {![dict exists $::port_bits $bit]} {
      lappend extra $bit
    }
  }
  foreach {label list} [list "missing pins" $missing "pins not in the netlist" $extra "wrong directions" $wrong] {
    if {[llength $list]} {
      fail $file "$label: [join [lrange $list 0 9] {, }][expr {[llength $list] > 10 ? " and [expr {[llength $list] - 10}] more" : ""}]"
    }
  }
  return [expr {![llength $missing] && ![llength $extra] && ![llength $wrong]}]
}

# bus widths of a view, {name {msb lsb}}, against the netlist's
proc compare_buses {file buses} {
  set good 1
  dict for {name range} $buses {
    if {![dict exists $::ports $name]} {
      continue
    }
    lassign [dict get $::ports $name] direction msb lsb
    if {[list $msb $lsb] ne $range} {
      fail $file "bus $name is \[[join $range :]\], netlist \[$msb:$lsb\]"
      set good 0
    }
  }
  return $good
}

# netlist ports
proc read_netlist {file} {
  set text [read_text $file]
  if {![regexp -indices "(?:^|\n)module\\s+$::top\\s*\\(" $text found]} {
    error "no module $::top"
  }
  set end [string first "\nendmodule" $text [lindex $found 1]]
  if {$end < 0} {
    error "module $::top has no endmodule"
  }
  set body [string range $text [lindex $found 1] $end]
  set declarations $body
  set wires [string first "\n wire " $body]
  if {$wires > 0} {
    set declarations [string range $body 0 $wires]
  }
  set ::ports {}
  foreach {match direction range msb lsb names} \
      [regexp -all -inline {(?:^|\n)\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $declarations] {
    foreach name [split $names ,] {
      dict set ::ports [string trim $name] [list $direction $msb $lsb]
    }
  }
  if {![dict size $::ports]} {
    error "module $::top declares no ports"
  }
  set ::port_bits {}
  dict for {name port} $::ports {
    lassign $port direction msb lsb
    foreach bit [range_bits $name $msb $lsb] {
      dict set ::port_bits $bit $direction
    }
  }
  set ::netlist_text $body
}

# abstract: pins, directions, layers and blockages
proc check_lef {file} {
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set supply_layers {M8 M9}
  set directions {}
  set uses {}
  set layers {}
  set shapes {}
  set obstructions {}
  set size ""
  set macro ""
  set section ""
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    set line [string trim $line]
    if {$section eq "pin"} {
      if {[regexp {^END\s+(\S+)$} $line -> name]} {
        if {$name ne $pin} {
          error "line $number: END $name closes PIN $pin"
        }
        set section macro
      } elseif {[regexp {^DIRECTION\s+(\w+)\s*;$} $line -> direction]} {
        dict set directions $pin [string tolower $direction]
      } elseif {[regexp {^USE\s+(\w+)\s*;$} $line -> use]} {
        dict set uses $pin $use
      } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
        dict lappend layers $pin $layer
      } elseif {[regexp {^RECT\s} $line]} {
        dict incr shapes $pin
      } elseif {![regexp {^(PORT|END|SHAPE|CLASS|ANTENNA\w*)\M} $line]} {
        error "line $number: unparsed '$line' in PIN $pin"
      }
    } elseif {$section eq "obs"} {
      if {$line eq "END"} {
        set section macro
      } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
        dict set obstructions $layer {}
      } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      } elseif {$line ne ""} {
        error "line $number: unparsed '$line' in OBS"
      }
    } elseif {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
      set macro $name
      set section macro
    } elseif {$section eq "macro" && [regexp {^PIN\s+(\S+)$} $line -> pin]} {
      dict set directions $pin ""
      dict set uses $pin SIGNAL
      dict set layers $pin {}
      dict set shapes $pin 0
      set section pin
    } elseif {$section eq "macro" && $line eq "OBS"} {
      set section obs
    } elseif {$section eq "macro" && [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} {
      set size [list $width $height]
    }
  }
  if {$macro ne $::top} {
    fail $file "macro is '$macro', expected $::top"
    return
  }
  if {$size eq ""} {
    fail $file "no SIZE"
    return
  }
  lassign $size width height

  set signal_bits {}
  set supplies {}
  set buses {}
  set good 1
  dict for {pin use} $uses {
    set pin_layers [lsort -unique [dict get $layers $pin]]
    if {[dict get $shapes $pin] == 0} {
      fail $file "pin $pin has no shape"
      set good 0
    }
    if {$use in {POWER GROUND}} {
      dict set supplies $pin $use
      if {$pin_layers ne $supply_layers} {
        fail $file "supply pin $pin on [join $pin_layers {, }], expected M8 and M9"
        set good 0
      }
      continue
    }
    dict set signal_bits $pin [dict get $directions $pin]
    foreach layer $pin_layers {
      if {$layer ni $signal_layers} {
        fail $file "pin $pin on $layer, outside M1 to M7"
        set good 0
      }
    }
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> name index]} {
      dict lappend indices $name $index
    }
  }
  if {[info exists indices]} {
    dict for {name list} $indices {
      set list [lsort -integer $list]
      dict set buses $name [list [lindex $list end] [lindex $list 0]]
      if {[llength $list] != [lindex $list end] - [lindex $list 0] + 1} {
        fail $file "bus $name has gaps"
        set good 0
      }
    }
  }
  if {$supplies ne [dict create VDD POWER VSS GROUND] && $supplies ne [dict create VSS GROUND VDD POWER]} {
    fail $file "supply pins are '$supplies', expected VDD (POWER) and VSS (GROUND)"
    set good 0
  }
  set good [expr {[compare_bits $file $signal_bits] && $good}]
  set good [expr {[compare_buses $file $buses] && $good}]

  set outline [list 0 0 $width $height]
  foreach layer $signal_layers {
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        if {[lmap value $rect {expr {double($value)}}] eq [lmap value $outline {expr {double($value)}}]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      fail $file "no blockage over the whole outline on $layer"
      set good 0
    }
  }
  foreach layer [dict keys $obstructions] {
    if {$layer ni $signal_layers} {
      fail $file "blockage on $layer, outside M1 to M7"
      set good 0
    }
  }
  if {$good} {
    puts "pass [file tail $file]: $width x $height um, [dict size $signal_bits] signal pins in [dict size $::ports] ports,\
      supplies [join [dict keys $supplies] { and }] on M8 and M9, blockages on M1 to M7"
  }
}

# timing model: pins, directions, bus widths; returns the clock's minimum period
proc check_liberty {file} {
  set stack {}
  set types {}
  set buses {}
  set bits {}
  set cells {}
  set pg_pins {}
  set arcs 0
  set voltage ""
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    regsub -all {/\*.*?\*/} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch -- $group {
        cell { lappend cells $name }
        bus { dict set buses $name [dict create type "" direction ""] }
        pg_pin { lappend pg_pins $name }
        timing { incr arcs }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number: unmatched brace"
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      error "line $number: unparsed '$line'"
    }
    if {![regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $line -> key value]} {
      continue
    }
    lassign [lindex $stack end] group name
    set parent [lindex $stack end-1 0]
    if {$group eq "type" && $key in {bit_from bit_to bit_width}} {
      dict set types $name $key $value
    } elseif {$group eq "bus" && $key in {bus_type direction}} {
      dict set buses $name [expr {$key eq "bus_type" ? "type" : "direction"}] $value
    } elseif {$group eq "pin" && $key eq "direction" && $parent in {cell bus}} {
      dict set bits $name $value
    } elseif {$group eq "library" && $key eq "nom_voltage"} {
      set voltage $value
    }
  }
  if {[llength $stack]} {
    error "unclosed group [lindex $stack end]"
  }
  if {$cells ne [list $::top]} {
    fail $file "cells are '$cells', expected one cell $::top"
    return ""
  }
  set good [compare_bits $file $bits]
  set ranges {}
  dict for {name bus} $buses {
    set type [dict get $bus type]
    if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to] || ![dict exists $types $type bit_width]} {
      fail $file "bus $name has no complete type '$type'"
      set good 0
      continue
    }
    set from [dict get $types $type bit_from]
    set to [dict get $types $type bit_to]
    if {[dict get $types $type bit_width] != abs($from - $to) + 1} {
      fail $file "type $type is [dict get $types $type bit_width] bits wide for \[$from:$to\]"
      set good 0
    }
    dict set ranges $name [list $from $to]
    foreach bit [range_bits $name $from $to] {
      if {![dict exists $bits $bit]} {
        fail $file "bus $name lacks bit $bit"
        set good 0
      } elseif {[dict get $bus direction] ne "" && [dict get $bits $bit] ne [dict get $bus direction]} {
        fail $file "bit $bit is [dict get $bits $bit], bus $name is [dict get $bus direction]"
        set good 0
      }
    }
  }
  set good [expr {[compare_buses $file $ranges] && $good}]
  dict for {name port} $::ports {
    if {[lindex $port 1] ne "" && ![dict exists $ranges $name]} {
      fail $file "port $name is no bus"
      set good 0
    }
  }
  if {[lsort $pg_pins] ne {VDD VSS}} {
    fail $file "supply pins are '$pg_pins', expected VDD and VSS"
    set good 0
  }
  set period [clock_period $file]
  if {$arcs == 0 || $period eq ""} {
    fail $file "no timing arcs or no minimum period on clk"
    set good 0
  }
  if {$good} {
    puts "pass [file tail $file]: [dict size $bits] pins in [dict size $::ports] ports, $arcs timing groups,\
      $voltage V, clk minimum period $period ps"
  }
  return $period
}

# the clk pin's minimum period, read from the text directly
proc clock_period {file} {
  set text [read_text $file]
  if {![regexp {pin\("clk"\)\s*\{} $text found]} {
    return ""
  }
  set start [string first $found $text]
  set at [string first "timing_type : minimum_period;" $text $start]
  if {$at < 0} {
    return ""
  }
  if {![regexp -start $at {values\("([-0-9.eE+]+)"\)} $text -> period]} {
    return ""
  }
  return $period
}

# constraints that stand alone: SDC commands only, no source, no variables, no machine paths
proc check_sdc {file} {
  set commands {
    create_clock create_generated_clock current_design set_clock_uncertainty set_clock_latency
    set_propagated_clock set_clock_groups set_clock_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_load set_driving_cell
    set_input_transition set_case_analysis set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing set_units set_wire_load_model set_operating_conditions
  }
  set queries {get_ports get_pins get_clocks get_lib_cells get_cells get_nets all_inputs all_outputs all_clocks all_registers}
  set clocks {}
  set good 1
  set number 0
  set statement ""
  foreach line [split [read_text $file] \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    set text [string trim $statement]
    set statement ""
    if {$text eq ""} {
      continue
    }
    if {[regexp {(^|[\s\{\["'=])(/|~/|\.\./)[\w.]} $text path]} {
      fail $file "line $number names a path: $text"
      set good 0
      continue
    }
    set command [lindex [split $text] 0]
    if {$command ni $commands} {
      fail $file "line $number: '$command' is no SDC command"
      set good 0
      continue
    }
    # braced names are literal, so only what stands outside braces may call or substitute
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
      fail $file "line $number uses a variable: $text"
      set good 0
    }
    foreach {match query} [regexp -all -inline {\[\s*([\w:]+)} $bare] {
      if {$query ni $queries} {
        fail $file "line $number calls '$query'"
        set good 0
      }
    }
    if {$command eq "create_clock" && [regexp {\-name\s+(\S+)} $text -> name]} {
      lappend clocks $name
    }
    foreach {match names} [regexp -all -inline {\[get_ports\s+\{([^\}]*)\}\]} $text] {
      foreach name $names {
        set found [expr {[dict exists $::port_bits $name] || [dict exists $::ports $name]}]
        if {!$found && [llength [dict keys $::port_bits $name]] == 0} {
          fail $file "line $number: no port $name in the netlist"
          set good 0
        }
      }
    }
    foreach {match names} [regexp -all -inline {\[get_pins\s+\{([^\}]*)\}\]} $text] {
      foreach name $names {
        set instance [file dirname $name]
        if {![info exists ::instances($instance)]} {
          set ::instances($instance) [expr {[string first " \\$instance " $::netlist_text] >= 0
            || [string first " $instance (" $::netlist_text] >= 0}]
        }
        if {!$::instances($instance)} {
          fail $file "line $number: no instance $instance in the netlist"
          set good 0
        }
      }
    }
    foreach {match name} [regexp -all -inline {\[get_clocks\s+\{([^\}]*)\}\]} $text] {
      if {$name ni $clocks} {
        fail $file "line $number: clock $name is not created before it is used"
        set good 0
      }
    }
  }
  if {$statement ne ""} {
    fail $file "ends inside a continued line"
    set good 0
  }
  if {![llength $clocks]} {
    fail $file "creates no clock"
    set good 0
  }
  if {$good} {
    puts "pass [file tail $file]: $number lines of SDC commands, clocks [join $clocks { and }], no source, variable or path"
  }
}

# every check runs; one that cannot read its file fails
if {[catch {read_netlist $netlist_file} message]} {
  fail $netlist_file $message
  exit 1
}
puts "netlist [file tail $netlist_file]: [dict size $::ports] ports, [dict size $::port_bits] bits"
if {[catch {check_lef $lef_file} message]} {
  fail $lef_file $message
}
set periods {}
foreach file $liberty_files {
  if {[catch {check_liberty $file} period]} {
    fail $file $period
  } elseif {$period ne ""} {
    if {[dict exists $periods $period]} {
      fail $file "clk minimum period $period ps equals that of [dict get $periods $period], so the corners are not apart"
    }
    dict set periods $period [file tail $file]
  }
}
foreach file $sdc_files {
  if {[catch {check_sdc $file} message]} {
    fail $file $message
  }
}
if {![llength $liberty_files] || ![llength $sdc_files] || $lef_file eq ""} {
  puts "FAIL: give --lef, --liberty and --sdc"
  incr failures
}
if {$failures} {
  puts "views check: $failures failed"
  exit 1
}
puts "views check: pass"
