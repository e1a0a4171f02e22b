set stage_corners ss
source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design grosseto_tlb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}

# core size from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}
set scan_step [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set scan_area [expr {$flops * $scan_step}]
set repair_area [expr {$cell_area * $repair_growth}]
set core_area [expr {($cell_area + $scan_area + $repair_area + $macro_area) / $utilization}]

# Two wings of banks flush with the south edge leave the port strip above them; the walk cache
# stands as two columns of four ways, back to back with the inner bank columns and facing the
# spine, with the VMID table on top of them
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram_256x64] sram_width sram_height
lassign [master_size fakeram7_128x64] cache_width cache_height
lassign [master_size fakeram7_64x28] base_width base_height
lassign [master_size fakeram7_64x21] attr_width attr_height
set bank_width [expr {2 * $sram_width + $channel}]
# stacked SRAMs stand a gap apart: abutted, a wire on the upper one's lowest M4 pin (48 nm above
# its edge) comes too close to the lower one's M4 obstruction, which ends at that edge
set sram_pitch [expr {$sram_height + $macro_stack_gap}]
set cache_pitch [expr {$cache_height + $macro_stack_gap}]
set bank_height [expr {2 * $sram_pitch}]
set wing_width [expr {2 * $bank_width + $cache_width}]
set wing_height [expr {2 * $bank_height - $macro_stack_gap}]
set least_height [expr {$wing_height + $macro_halo + $strip_min}]
set least_width [expr {2 * $wing_width + $channel}]

set row_height 0.27
set site_width 0.054
set core_width $frozen_core_width
set core_height $frozen_core_height
set starting [expr {($cell_area + $scan_area + $repair_area + $macro_area) / ($core_width * $core_height)}]
if {abs($starting - $utilization) > $utilization_tolerance} {
  error [format "floorplan: starting utilization %.3f is more than %.2f from %.2f in the given outline" $starting $utilization_tolerance $utilization]
}
if {$core_height < $least_height || $core_width < $least_width} {
  error "floorplan: the macros need $least_width x $least_height um, more than the given core"
}

set size_report [open $::env(FLOW_DIR)/core_size.txt w]
foreach {label value} [list \
    "synthesized cell area um2" $cell_area \
    "registers to scan" $flops \
    "scan growth um2" $scan_area \
    "repair growth um2" $repair_area \
    "macro area um2" $macro_area \
    "core area at target um2" $core_area \
    "core width um" $core_width \
    "core height um" $core_height \
    "starting utilization" $starting] {
  puts $size_report [format "%-28s %12.3f" $label $value]
  puts [format "core size: %-28s %12.3f" $label $value]
}
close $size_report

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $die_margin_x}]
set die_height [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc scope_index {name scope} {
  if {![regexp "${scope}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> index]} {
    error "no $scope index in $name"
  }
  return $index
}

set wing_y0 $core_y0
set wing_y1 [expr {$wing_y0 + $wing_height}]
set spine_x0 [expr {$core_x0 + $wing_width}]
set spine_x1 [expr {$core_x1 - $wing_width}]
set cache_top [expr {$wing_y0 + 4 * $cache_pitch}]
set placed {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x64 {
      # bank b stands in wing b/4 and column b%2, in the upper row for b%4 below 2, and even ways face right
      set bank [scope_index $name g_bank]
      set way [scope_index $name g_way]
      set wing_x0 [expr {$bank < 4 ? $core_x0 : $spine_x1 + $cache_width}]
      set x [expr {$wing_x0 + ($bank % 2) * $bank_width + ($way % 2) * ($sram_width + $channel)}]
      set y [expr {$wing_y0 + (1 - ($bank % 4) / 2) * $bank_height + ($way / 2) * $sram_pitch}]
      place_sram $inst $x $y [expr {$way % 2 ? "R0" : "MY"}]
    }
    fakeram7_128x64 {
      # walk cache bank 0 in the west column and bank 1 in the east, ways stacked from the south
      # edge, pins toward the spine
      set bank [scope_index $name g_bank]
      set way [scope_index $name g_way]
      set x [expr {$bank == 0 ? $spine_x0 - $cache_width : $spine_x1}]
      set y [expr {$wing_y0 + $way * $cache_pitch}]
      place_sram $inst $x $y [expr {$bank == 0 ? "MY" : "R0"}]
    }
    fakeram7_64x28 {
      # VMID table, back to back with the inner bank column above the walk cache
      set x [expr {$spine_x0 - $cache_width}]
      place_sram $inst $x $cache_top MY
    }
    fakeram7_64x21 {
      set x [expr {$spine_x1 + $cache_width - $attr_width}]
      place_sram $inst $x $cache_top R0
    }
    default {
      continue
    }
  }
  lappend placed $name
}
puts "placed [llength $placed] macros"
if {[llength $placed] != 42} {
  error "expected 42 macros, found [llength $placed]"
}

# taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# root clock gates in a fence at the clock root, below the clk pin
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [string first . [$inst getName]] >= 0} {
    lappend root_gates $inst
  }
}
set middle [expr {($core_x0 + $core_x1) / 2}]
set fence [odb::dbRegion_create $block root_clock_gates]
odb::dbBox_create $fence [expr {round(($middle - 10) * $dbu)}] [expr {round(($core_y1 - 6) * $dbu)}] \
  [expr {round(($middle + 10) * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $fence root_clock_gates]
foreach inst $root_gates {
  $group addInst $inst
}
puts "fenced [llength $root_gates] root clock gates"

# pins
proc place_edge {ports edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      top { set location [list $along $die_y1] }
      bottom { set location [list $along 0] }
      left { set location [list 0 $along] }
      right { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# north: request and response ports in pairs, with the clock in the middle
set north_order {req0 rsp0 req1 rsp1 clock req2 rsp2 req3 rsp3}
set slot [expr {$die_width / 8.5}]
set along 0.0
foreach group $north_order {
  if {$group eq "clock"} {
    place_edge [port_names {rst_n clk}] top [expr {$along + 0.1 * $slot}] [expr {$along + 0.4 * $slot}] $pin_layer_vertical
    set along [expr {$along + 0.5 * $slot}]
    continue
  }
  if {[string match req* $group]} {
    set ports [port_names [list ${group}_valid ${group}_ready ${group}_vmid* ${group}_vpn* ${group}_rid* ${group}_type*]]
  } else {
    set ports [port_names [list ${group}_valid ${group}_ready ${group}_rid* ${group}_ppn* ${group}_size* ${group}_perm* ${group}_status*]]
  }
  place_edge $ports top [expr {$along + 0.05 * $slot}] [expr {$along + 0.95 * $slot}] $pin_layer_vertical
  set along [expr {$along + $slot}]
}

# port logic in the north strip, under the pins of its port pair
# Left free, it drifted to the foot of the spine, 170 um from its pins (r39).
set strip_depth 16.0
set along 0.0
foreach group $north_order {
  if {$group eq "clock"} {
    set along [expr {$along + 0.5 * $slot}]
    continue
  }
  if {[string match req* $group]} {
    set port_x0 [expr {max($along, $core_x0)}]
    set port_index [string index $group end]
  } else {
    set port_x1 [expr {min($along + $slot, $core_x1)}]
    set region [odb::dbRegion_create $block port_$port_index]
    odb::dbBox_create $region [expr {round($port_x0 * $dbu)}] [expr {round(($core_y1 - $strip_depth) * $dbu)}] \
      [expr {round($port_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group_handle [odb::dbGroup_create $region port_$port_index]
    set members 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      regsub -all {\\} $name {} plain
      if {[string first "u_lookup.g_port\[$port_index\].u_rsp_port." $plain] == 0 || [string first "u_lookup.g_port\[$port_index\].u_req_port." $plain] == 0} {
        $group_handle addInst $inst
        incr members
      }
    }
    puts "port $port_index: $members cells in the north strip"
    if {$members == 0} {
      error "no cells found for port $port_index"
    }
  }
  set along [expr {$along + $slot}]
}

# The command engine stands in the spine beside the side pins. Left free, it follows the command pins
# into the west wing's outer channel, and the walk cache's scope registers and its clock branch follow
# it there, 150 um from the walk cache (r41).
set side_y0 [expr {$wing_y0 + $bank_height}]
set side_y1 [expr {$wing_y1 - $macro_halo}]
set command_x0 [expr {$spine_x0 - $cache_width + $macro_halo}]
set command_y0 [expr {($side_y0 + $side_y1) / 2 - 12.0}]
set region [odb::dbRegion_create $block command]
odb::dbBox_create $region [expr {round($command_x0 * $dbu)}] [expr {round($command_y0 * $dbu)}] \
  [expr {round(($command_x0 + 24.0) * $dbu)}] [expr {round(($command_y0 + 24.0) * $dbu)}]
$region setRegionType INCLUSIVE
set group_handle [odb::dbGroup_create $region command]
set members 0
foreach inst [$block getInsts] {
  if {[string first u_walk.u_cmd. [string map {\\ ""} [$inst getName]]] == 0} {
    $group_handle addInst $inst
    incr members
  }
}
puts "command: $members cells beside the side pins"
if {$members == 0} {
  error "no cells found for the command engine"
}

# south: axi read address and data channels under the spine, between the walk cache columns
set axi [port_names {axi_arvalid axi_arready axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rvalid axi_rready axi_rdata* axi_rid* axi_rresp* axi_rlast}]
place_edge $axi bottom [expr {$spine_x0 + $macro_halo}] [expr {$spine_x1 - $macro_halo}] $pin_layer_vertical

# The wings reach the south edge and the port strip holds the ports, so the side pins stand beside
# the upper banks on M6, which runs over the macros to the spine.

# west: ring and command
set west [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* cmd_valid cmd_ready cmd_op* cmd_tag* cmd_vmid* cmd_arg* cmd_ack_valid cmd_ack_ready cmd_ack_tag*}]
place_edge $west left $side_y0 $side_y1 $pin_layer_over_macros

# east: scan
set scan [port_names {scan_en scan_in* scan_out*}]
place_edge $scan right $side_y0 $side_y1 $pin_layer_over_macros

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a pin: $unplaced"
}

flow_hook floorplan
save_stage 2_floorplan
