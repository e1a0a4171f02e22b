set stage_corners ss
source [file dirname [info script]]/load.tcl

read_db $::env(FLOW_DIR)/3_pdn.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# source register or port of a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# clock domain of each register
set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

# both stages of every synchroniser stay plain flops and out of the chains
set synchronisers {}
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  set name [plain [$inst getName]]
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  if {[$source getTypeName] eq "dbBTerm"} {
    set foreign [expr {[$source getName] in {rst_n ring_rst_n}}]
  } else {
    set source_name [plain [$source getName]]
    set foreign [expr {[dict exists $domain $source_name] && [dict exists $domain $name]
      && [dict get $domain $source_name] ne [dict get $domain $name]}]
  }
  if {$foreign} {
    lappend synchronisers $name
  }
}
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [$source getTypeName] eq "dbInst" && [plain [$source getName]] in $synchronisers} {
    lappend synchronisers [plain [$inst getName]]
  }
}
puts "scan: [llength $synchronisers] synchroniser stages kept out: $synchronisers"

# mux-D scan flops in place of the plain ones, under the same names
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![string match DFFHQNx* $old_master]} continue
  set name [$inst getName]
  if {[plain $name] in $synchronisers} continue
  if {![dict exists $domain [plain $name]]} {
    error "scan: register $name is on no clock"
  }
  set master [$db findMaster [string map {DFFHQNx SDFHx} $old_master]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$scan_keeps_groups && $group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped registers swapped"

# fine clock gates from synthesis have their test enable tied low
set retied 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne "" && [$net getName] eq "scan_en"} continue
  $enable disconnect
  $enable connect $scan_enable
  incr retied
}
puts "scan: $retied clock gates joined to scan_en"

# ties left without loads
set dropped 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || $net eq "" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne ""} { odb::dbNet_destroy $net }
    incr dropped
  }
}
puts "scan: $dropped unused ties removed"

global_connect

flow_hook scan_swap
save_stage 4_scan
