set stage_corners ss
source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/5_global.odb
read_constraints

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by domain, with their places
set ring_registers [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_registers [get_full_name $cell] 1
}
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  if {[dict exists $ring_registers [plain [$inst getName]]]} {
    lappend ring [list $inst $x $y]
  } else {
    lappend core [list $inst $x $y]
  }
}
puts "scan: [llength $core] core and [llength $ring] ring flops"

# a band of flops runs west along its lower half and back east along its upper half,
# so both ends of a chain lie at the east edge with the scan pins
proc band_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  lmap flop [concat $lower $upper] {lindex $flop 0}
}

set chains {}
set core [lsort -integer -index 2 $core]
set start 0
for {set band 0} {$band < $scan_chains_core} {incr band} {
  set count [expr {[llength $core] / $scan_chains_core + ($band < [llength $core] % $scan_chains_core)}]
  lappend chains [band_order [lrange $core $start [expr {$start + $count - 1}]]]
  incr start $count
}
lappend chains [band_order $ring]

# stitch: scan_in, SI of each flop from QN of the one before, scan_out
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain [$inst getName]]_scan"]
    $output connect $net
  }
  return $net
}

# the chain list gives each flop's place from scan_in, for the shift simulation
file mkdir $::env(FLOW_DIR)/reports
set chain_list [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL" || $previous eq ""} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    puts $chain_list "$index $position [plain [$inst getName]]"
    incr position
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && $tied ne ""} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}
close $chain_list

flow_hook scan_stitch
save_stage 6_stitch
