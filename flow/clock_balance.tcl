# Leaf balance of the core clock on the extracted wires of the routed block. The tree stage balances
# leaves on placement estimates; where extraction then puts a leaf's registers or SRAM well before the
# mean, its driver gets one to three clock buffers in front of it. Late leaves are left alone, since
# moving a leaf driver up one level took it 40 to 75 ps earlier and loaded its parent's other leaves
# (r28). The changed clock nets are routed again with the repair's nets.

proc late_clock_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# clock pins of flops and SRAMs, grouped by the net that drives them
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match ICG* $cell]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $leaves
}

proc balance_clock_leaves {early_limit buffer_delay max_buffers {round 1}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  sta::find_timing_cmd 1

  set leaves [clock_leaves]
  set means [dict create]
  set sum 0.0
  set count 0
  dict for {net_name pins} $leaves {
    set leaf_sum 0.0
    foreach pin $pins {
      set arrival [late_clock_arrival $pin]
      if {$arrival eq ""} {
        error "clock balance: no clock arrival at [get_full_name $pin]"
      }
      set leaf_sum [expr {$leaf_sum + $arrival}]
    }
    dict set means $net_name [expr {$leaf_sum / [llength $pins]}]
    set sum [expr {$sum + $leaf_sum}]
    incr count [llength $pins]
  }
  set target [expr {$sum / $count}]
  puts [format "clock balance: mean late arrival %.1f ps over %d sinks" $target $count]

  set index 0
  set delayed 0
  dict for {net_name mean} $means {
    set offset [expr {$mean - $target}]
    if {$offset > -$early_limit} continue
    set driver [[$block findNet [string map [list \\ ""] $net_name]] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set buffers [expr {min($max_buffers, max(1, round(-$offset / $buffer_delay)))}]
    set box [$inst getBBox]
    for {set step 0} {$step < $buffers} {incr step} {
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_skew${round}_$index]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_skew${round}_$index]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      incr index
    }
    incr delayed
    puts [format "clock balance: %s %.1f ps early, %d buffers" [$inst getName] [expr {-$offset}] $buffers]
  }
  puts "clock balance: $delayed leaf drivers delayed by $index buffers"
  global_connect
}
