# Leaf balance of the core clock on the extracted wires of the routed block. The tree stage balances
# leaves on placement estimates; where extraction then puts a leaf's registers or SRAM well before the
# mean, its driver gets one to three clock buffers in front of it. Late leaves are left alone, since
# moving a leaf driver up one level took it 40 to 75 ps earlier and loaded its parent's other leaves
# (r28). A configuration may resize slow clock buffers first and may hold the leaves within a window
# below the latest leaf in place of the mean (r42). The changed clock nets are routed again with the
# repair's nets.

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

# A clock buffer whose output slew on the extracted wires is over the limit takes the next larger
# size. Narrow bank channels put longer wires on the tree than placement estimated, and a slow edge
# then delays the buffer and every buffer below it. The wires of both its nets are routed again.
proc resize_clock_buffers {slew_limit} {
  set block [ord::get_db_block]
  set ladder {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  sta::find_timing_cmd 1
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} continue
    set step [lsearch -exact $ladder $size]
    if {$step < 0 || $step == [llength $ladder] - 1} continue
    set output [get_pins -quiet [$inst getName]/Y]
    if {$output eq "" || ![sta::is_clock $output]} continue
    if {[get_property $output slew_max] <= $slew_limit} continue
    set larger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$vt]
    $inst swapMaster $larger
    foreach pin {A Y} {
      set wire [[[$inst findITerm $pin] getNet] getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    incr resized
  }
  puts "clock balance: $resized clock buffers over $slew_limit ps of slew resized"
}

proc balance_clock_leaves {early_limit buffer_delay max_buffers {round 1} {window 0}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  sta::find_timing_cmd 1

  set leaves [clock_leaves]
  set means [dict create]
  set sum 0.0
  set count 0
  set firsts [dict create]
  set latest 0.0
  dict for {net_name pins} $leaves {
    set leaf_sum 0.0
    set first inf
    foreach pin $pins {
      set arrival [late_clock_arrival $pin]
      if {$arrival eq ""} {
        error "clock balance: no clock arrival at [get_full_name $pin]"
      }
      set leaf_sum [expr {$leaf_sum + $arrival}]
      set first [expr {min($first, $arrival)}]
    }
    set leaf_mean [expr {$leaf_sum / [llength $pins]}]
    dict set means $net_name $leaf_mean
    dict set firsts $net_name $first
    set latest [expr {max($latest, $leaf_mean)}]
    set sum [expr {$sum + $leaf_sum}]
    incr count [llength $pins]
  }
  set target [expr {$sum / $count}]
  # the first round's latest leaf stays the edge, so that a leaf delayed past it does not move it
  if {$round == 1 || ![info exists ::balance_edge]} {
    set ::balance_edge $latest
  }
  puts [format "clock balance: mean late arrival %.1f ps over %d sinks, latest leaf %.1f ps, edge %.1f ps" \
    $target $count $latest $::balance_edge]

  # How early each leaf is: its mean against the mean of all sinks, or with a window, its first sink
  # against the window below the latest leaf, so that a late branch sets the edge to reach. Either
  # way a leaf within the early limit is left alone, since one buffer may add up to 55 ps.
  set early [dict create]
  dict for {net_name mean} $means {
    if {$window > 0} {
      set amount [expr {$::balance_edge - $window - [dict get $firsts $net_name]}]
      set limit $early_limit
    } else {
      set amount [expr {$target - $mean}]
      set limit $early_limit
    }
    if {$amount >= $limit} {
      dict set early $net_name $amount
    }
  }

  set index 0
  set delayed 0
  dict for {net_name amount} $early {
    set driver [[$block findNet [string map [list \\ ""] $net_name]] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set buffers [expr {min($max_buffers, max(1, round($amount / $buffer_delay)))}]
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
    puts [format "clock balance: %s %.1f ps early, %d buffers" [$inst getName] $amount $buffers]
  }
  puts "clock balance: $delayed leaf drivers delayed by $index buffers"
  global_connect
}
