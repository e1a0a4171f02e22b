# a ban list holds one library cell name or glob pattern a line; # starts a comment
if {![info exists ::env(BAN_LIST)] || ![file readable $::env(BAN_LIST)]} {
  puts "FAIL  banned cells: no readable ban list in BAN_LIST"
  exit 1
}
set patterns {}
foreach line [split [read [open $::env(BAN_LIST)]] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend patterns $line
  }
}
if {![llength $patterns]} {
  puts "FAIL  banned cells: $::env(BAN_LIST) lists no cell"
  exit 1
}

if {[catch {source [file dirname [info script]]/layout_session.tcl} message]} {
  puts "FAIL  banned cells: the layout can't be read: $message"
  exit 1
}

# every entry must name a cell of the libraries, so that a misspelt list can't pass
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}
set banned [dict create]
foreach pattern $patterns {
  set matched [lsearch -all -inline -glob $masters $pattern]
  if {![llength $matched]} {
    puts "FAIL  banned cells: '$pattern' matches no library cell"
    exit 1
  }
  foreach name $matched {
    dict set banned $name 0
  }
}

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict incr banned $name
    incr count
  }
}
puts "banned cells: [dict size $banned] library cells on the list, $count instances"
dict for {name used} $banned {
  if {$used} {
    puts [format "  %6d %s" $used $name]
  }
}
if {$count} {
  puts "FAIL  $count instances of banned cells"
  exit 1
}
puts "pass  no instance of a banned cell"
