source [file dirname [info script]]/../flow/settings.tcl

set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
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
  puts "FAIL  layout                 can't be read: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
verdict outline [expr {abs($die_width / $die_height - $aspect) < 0.005 && abs($core_width / $core_height - $aspect) < 0.005}] \
  [format "die %.2f x %.2f, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# utilization of the core by cells, taps and macros
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set used [expr {$cell_area / ($core_width * $core_height)}]
set least_height [expr {4 * 42.0 + 2 * $strip_min}]
set at_least [expr {$core_height <= $least_height + 0.6 ? 0.0 : $utilization - 0.08}]
verdict utilization [expr {$used <= $placed_utilization_max && $used >= $at_least}] \
  [format "%.3f of the core (start %.2f, at most %.2f placed)" $used $utilization $placed_utilization_max]

# macros: count, orientation, pins toward a channel, halos and row widths between them
set orientation_faults {}
set gap_faults {}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend orientation_faults "[$inst getName] $orient"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
  set toward [expr {$orient eq "R0" ? -1 : 1}]
  if {abs($pin_x - $core_x0) < 0.01 || abs($pin_x - $core_x1) < 0.01} {
    lappend orientation_faults "[$inst getName] pins on the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    lassign [list [um [$obox xMin]] [um [$obox yMin]] [um [$obox xMax]] [um [$obox yMax]]] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 + 0.01 || $oy0 >= $y1 - 0.01} continue
    set gap [expr {$ox0 >= $x1 ? $ox0 - $x1 : $x0 - $ox1}]
    if {$gap < -0.01} {
      lappend gap_faults "[$inst getName] overlaps [$other getName]"
    } elseif {$gap > 0.01 && $gap < 2 * $macro_halo + $channel_row_min - 0.01} {
      lappend gap_faults [format "%s to %s %.2f um" [$inst getName] [$other getName] $gap]
    }
    set facing [expr {$toward < 0 ? $ox1 <= $x0 + 0.01 : $ox0 >= $x1 - 0.01}]
    if {$facing && $gap < $channel - 0.01} {
      lappend orientation_faults [format "%s pins face %s at %.2f um" [$inst getName] [$other getName] $gap]
    }
  }
  foreach edge_gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}]] {
    if {$edge_gap > 0.01 && $edge_gap < $macro_halo + $channel_row_min - 0.01} {
      lappend gap_faults [format "%s %.2f um from the core edge" [$inst getName] $edge_gap]
    }
  }
}
verdict macros [expr {[llength $macros] == 42}] "[llength $macros] placed"
verdict macro_orientation [expr {[llength $orientation_faults] == 0}] \
  [expr {[llength $orientation_faults] ? [lrange $orientation_faults 0 4] : "R0 and MY, pins toward their channels"}]
verdict macro_channels [expr {[llength $gap_faults] == 0}] \
  [expr {[llength $gap_faults] ? [lrange $gap_faults 0 4] : "abutted or rows of $channel_row_min um and more"}]

# halos: no cell or row within the halo of a macro
set halo_faults {}
set margin [expr {$macro_halo - 0.01}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
    [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}] [$inst getName]
}]
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      lappend halo_faults "[$inst getName] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 name
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      lappend halo_faults "row [$row getName] in the halo of $name"
    }
  }
}
verdict macro_halos [expr {[llength $halo_faults] == 0}] \
  [expr {[llength $halo_faults] ? "[llength $halo_faults] faults: [lrange $halo_faults 0 2]" : "$macro_halo um kept clear of cells and rows"}]

# pin sides
set sides {
  top {req* rsp* clk rst_n}
  bottom {axi_*}
  left {cmd_* ring_*}
  right {scan_*}
}
set side_faults {}
set layer_faults {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend side_faults "$name has no pin"
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend layer_faults "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pins
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [concat $pin_layer_vertical $pin_layers_horizontal]} {
    lappend layer_faults "$name pin on $layer"
  }
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set edge [expr {$y > $die_height - 0.5 ? "top" : $y < 0.5 ? "bottom" : $x < 0.5 ? "left" : $x > $die_width - 0.5 ? "right" : "inside"}]
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$expected ne $edge} {
    lappend side_faults [format "%s on %s at (%.2f, %.2f), expected %s" $name $edge $x $y $expected]
  }
}
verdict pin_sides [expr {[llength $side_faults] == 0}] \
  [expr {[llength $side_faults] ? "[llength $side_faults] faults: [lrange $side_faults 0 2]" : "$pins signal pins on their edges"}]

# routing layers: signal pins and the flow's settings on M7 and below, supply pins on M8 and M9
set top_layer [lindex [split [lindex [split $signal_layers -] end] M] end]
set top_clock [lindex [split [lindex [split $clock_layers -] end] M] end]
if {$top_layer > 7 || $top_clock > 7} {
  lappend layer_faults "flow routes up to M$top_layer, clocks to M$top_clock"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  foreach shape [$wire getShapes] {
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level > 7} { lappend layer_faults "[$net getName] routed on M$level" }
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [lrange $layer_faults 0 4] : "signals $signal_layers, clocks $clock_layers, supply pins on M8 and M9"}]

# scan chains, traced from each scan_in through SI pins and repair buffers
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# clock root of a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL" || $input eq ""} { set input [$gate findITerm A] }
    if {$input eq "NULL" || $input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < 32} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_in eq ""} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set want [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  set net [$scan_in getNet]
  set length 0
  set visited [dict create]
  while 1 {
    set next [loads_through_buffers $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain loops"
      break
    }
    dict set visited [$inst getName] 1
    set root [clock_root $inst]
    if {$root ne $want} {
      lappend chain_faults "chain $chain holds [$inst getName] on $root"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
set core_lengths [lrange $lengths 0 30]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops in chains"
}
if {$spread > 1} {
  lappend chain_faults "core chains differ by $spread"
}
if {$longest > $scan_chain_max} {
  lappend chain_faults "longest chain $longest over $scan_chain_max"
}
verdict scan_chains [expr {[llength $lengths] == 32 && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : "32 chains, core [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, ring [lindex $lengths 31]"}]

puts "$failures checks failed"
exit [expr {$failures > 0}]
