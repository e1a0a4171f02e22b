source [file dirname [info script]]/common.tcl

set database $::env(ROUTER_CHECK_DB)
read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers
set suffix ""

# the self-test shifts the first scan flop by two sites off its routed pins, which must leave markers
if {[info exists ::env(ROUTER_CHECK_SHIFT)] && $::env(ROUTER_CHECK_SHIFT)} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? [list [$inst getName] $inst] : [continue]}
  }]
  if {![llength $flops]} {
    puts "FAIL  router check: no scan flop to shift"
    exit 1
  }
  lassign [lindex [lsort -index 0 $flops] 0] name inst
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}] $y
  puts "router check: $name shifted by two sites"
  set database "$database, $name shifted"
  set suffix _shifted
}

set report $report_dir/[file rootname [file tail $::env(ROUTER_CHECK_DB)]]${suffix}_router_check.rpt
file delete $report
set router_check_report $report
flow_hook router_check
if {[catch {read_markers $report} markers]} {
  puts "FAIL  router check: $markers"
  exit 1
}
if {[llength $markers]} {
  set layers [lsort -unique [lmap marker $markers {lindex $marker 0}]]
  puts "FAIL  router check: [llength $markers] markers on $layers in $database, see $report"
  exit 1
}
puts "pass  router check: no marker in $database"
