set slvt_share_max 0.28

if {[catch {source [file dirname [info script]]/layout_session.tcl} message]} {
  puts "FAIL  SLVT share: the layout can't be read: $message"
  exit 1
}

# logic cells by threshold, without taps, fill, decaps and macros
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    puts "FAIL  SLVT share: no threshold in the name of $name"
    exit 1
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL  SLVT share: the layout holds no logic cell"
  exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $slvt_share_max} {
  puts [format "FAIL  SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
  exit 1
}
puts [format "pass  SLVT share %.1f%% is within %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
