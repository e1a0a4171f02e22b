source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/7_placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners [lmap scene [sta::scenes] {$scene name}]
if {[lsort $corners] ne {ff ss}} {
  error "cts: the session needs the corners ss and ff, found '$corners'"
}

# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops,
# so their clock pins are taken off before the tree and hung on the register tree after it
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# A small gate whose registers are spread wide is cloned for each group of them, each clone placed
# among its group, so that its branch starts beside its registers rather than across the core.
# The clones share the gate's enable and test inputs. Gates of the RTL's own (u_*) are left alone.
proc location_um {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc register_groups {sinks diameter} {
  set groups {}
  foreach sink $sinks {
    lassign [location_um [$sink getInst]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 <= $diameter} {
        lset groups $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $sink]]
    }
  }
  return $groups
}

set clones 0
set cloned_gates 0
if {$gate_clone_span > 0} {
  foreach gate [$block getInsts] {
    if {![string match $clock_gate_pattern [[$gate getMaster] getName]] || [string match u_* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [location_um [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $gate_clone_span} continue
    set groups [register_groups $sinks $gate_clone_diameter]
    if {[llength $groups] < 2} continue
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [list [[$iterm getMTerm] getName] [$iterm getNet]] : [continue]}}]
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      if {$group eq [lindex $groups 0]} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$clones]
        foreach input $inputs {
          [$target findITerm [lindex $input 0]] connect [lindex $input 1]
        }
        set net [odb::dbNet_create $block [$output getName]_clone$clones]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach sink $members {
          $sink disconnect
          $sink connect $net
        }
        incr clones
      }
      $target setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
      $target setPlacementStatus PLACED
    }
    incr cloned_gates
  }
  detailed_placement
}
puts "cts: $cloned_gates clock gates with spread registers cloned into $clones more"

# register tree, buffers only so that every leaf keeps the polarity of its branch
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40
clock_tree_synthesis -max_skew 40 -max_slew 55 -no_inverters

# each SRAM takes the leaf of its own branch whose driver stands nearest its clock pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of a branch's buffer tree, down to its flops and finer gates
proc branch_nets {net} {
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![string match sram_clock_buffer_* [$inst getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# mean of the early and late rising arrival at a pin at the slow corner
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set target [mean_clock_arrival clk ss]
puts [format "cts: mean register clock arrival %.1f ps at ss" $target]

# each SRAM gets a strong buffer of its own, fed from the net of its branch, within reach of its pin,
# whose arrival plus the buffer comes nearest the registers' mean; one leaf can't carry the 25 fF
# of several SRAM clock pins, and a leaf picked by distance alone put SRAMs up to 80 ps late
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_delay 45.0
set reach [expr {60 * $dbu}]
set index 0
foreach entry $sram_pins {
  lassign $entry pin root_name
  lassign [pin_centre $pin] x y
  set best ""
  set best_cost inf
  foreach net [branch_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    lassign [pin_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set driver_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set cost [expr {abs([rising_arrival $driver_pin] + $buffer_delay - $target) + ($distance > $reach ? 1000.0 * $distance / $dbu : 0)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no net of $root_name for [[$pin getInst] getName]"
  }

  # the buffer stands in the channel, clear of the macro's halo
  set macro_box [[$pin getInst] getBBox]
  set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3 : 3}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation [expr {$x + $outward * $dbu}] [expr {min($y, [$macro_box yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index

  # the next choice sees the load that this buffer added
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement

# an SRAM that still comes late moves up one level of its branch, as far as the root gate
set tolerance 25.0
foreach round {1 2 3} {
  set moved 0
  foreach entry $sram_pins {
    set pin [lindex $entry 0]
    set late [expr {[rising_arrival [get_pins -of_objects [get_nets [[$pin getNet] getName]] -filter "direction == input"]] - $target}]
    if {$late <= $tolerance} continue
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    incr moved
  }
  puts "cts: round $round moved $moved SRAM buffers up the tree"
  if {!$moved} break
  estimate_parasitics -placement
}
puts "cts: $index SRAM clock pins hung on the register tree"

# Small gated nets get no tree of their own, so their flops come at the gate's place in the parent
# tree plus its delay, up to 25 ps from the mean. A leaf driver that comes early gets a clock buffer
# in front of it, and one that comes late moves up one level. Moves stay few, because each adds load
# to the parent net, and a tighter late limit moved 400 leaves and slowed the whole tree.
proc leaf_drivers {} {
  set drivers [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match ICG* $cell] || $cell in $::macro_masters} continue
    set net [get_nets -of_objects $pin]
    if {[dict exists $drivers [get_full_name $net]]} continue
    dict set drivers [get_full_name $net] $pin
  }
  return $drivers
}

proc input_iterm {inst} {
  set master [[$inst getMaster] getName]
  $inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]
}

set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set late_limit 20.0
# a move adds a load to the parent net, and parents past a dozen loads slowed whole bank branches
set parent_fanout_limit 12
set early_limit 12.0
set balanced 0
foreach round {1 2} {
  set target [mean_clock_arrival clk ss]
  set moved 0
  set delayed 0
  dict for {net_name sink} [leaf_drivers] {
    set offset [expr {[rising_arrival $sink] - $target}]
    set driver [[$block findNet [plain $net_name]] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    if {[string match sram_clock_buffer_* [$inst getName]]} continue
    set input [input_iterm $inst]
    set feed [$input getNet]
    if {$offset > $late_limit} {
      set parent [[$feed getFirstOutput] getInst]
      if {![string match BUF* [[$parent getMaster] getName]]} continue
      set parent_net [[$parent findITerm A] getNet]
      if {[llength [$parent_net getITerms]] > $parent_fanout_limit} continue
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      incr moved
    } elseif {$offset < -$early_limit} {
      lassign [pin_centre $input] x y
      set buffer [odb::dbInst_create $block $balance_buffer clkbuf_balance_$balanced]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_balance_$balanced]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      incr balanced
      incr delayed
    }
  }
  puts "cts: balance round $round moved $moved leaf drivers up and delayed $delayed"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  if {!$moved && !$delayed} break
}

# port budgets follow the finished tree
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1 > $report_dir/cts_skew_tree.rpt

# the tree stays as built, since repair would trade its skew for slack
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]
      || [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch $tree_cells

# setup in the functional mode only: with the enable free, its paths to the root gates
# would be timed at the functional period, and shift runs at 10 ns
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30
unset_case_analysis [get_ports scan_en]

# hold at both corners, with the enable free for the shift hops, then as the functional mode times it;
# the fakeram inputs ask for about 50 ps of hold. Hold buffers may not take setup below the 30 ps kept
# for the kit update, because without that bound they sat on the walk-cache address paths and left 14 ps.
repair_timing -hold -hold_margin 5 -setup_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 30
unset_case_analysis [get_ports scan_en]
unset_dont_touch $tree_cells
detailed_placement
check_placement

# functional mode, as sign-off times it
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 > $report_dir/cts_hold_$corner.rpt
}
report_worst_slack -max > $report_dir/cts_wns.rpt
report_tns -max > $report_dir/cts_tns.rpt
report_worst_slack -min > $report_dir/cts_hold.rpt
report_checks -path_delay max -path_group clk -group_path_count 50 -fields {slew cap fanout} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold_paths.rpt
report_design_area > $report_dir/cts_area.rpt
report_cell_usage > $report_dir/cts_cells.rpt
unset_case_analysis [get_ports scan_en]

flow_hook cts
save_stage 8_cts
