source [file dirname [info script]]/settings.tcl

set views_dir $::env(VIEWS_DIR)
set top grosseto_tlb
set_thread_count $::env(THREADS)

# A model is written in a session with its corner alone. With several loaded, the fast model
# takes the slow corner's clock-to-output, which hides hold misses at the top.
set processes {ss SS tt TT ff FF}
set views_corners $::env(VIEWS_CORNERS)
foreach corner $views_corners {
  if {![dict exists $processes $corner]} {
    error "unknown corner '$corner', expected one of [dict keys $processes]"
  }
}
define_corners {*}$views_corners

# libraries; the SRAMs have only their typical view
set lib_dir $platform_dir/lib/NLDM
foreach corner $views_corners {
  set process [dict get $processes $corner]
  foreach vt $cell_vt {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(VIEWS_SOURCE)/final.odb
read_spef $views_dir/$top.spef

# the budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(VIEWS_MODEL)]} {
  if {[llength $views_corners] != 1} {
    error "a timing model needs exactly one corner, not '$views_corners'"
  }
  write_timing_model -library_name ${top}_$views_corners -cell_name $top $::env(VIEWS_MODEL)
}
# Delays for timing simulation at one corner, with the mean clock arrival at the registers of each
# clock, which a bench needs to place its own clock edges where the block's registers see theirs.
if {[info exists ::env(VIEWS_SDF)]} {
  if {[llength $views_corners] != 1} {
    error "an SDF file needs exactly one corner, not '$views_corners'"
  }
  write_sdf -scene $views_corners -digits 4 $::env(VIEWS_SDF)
  sta::find_timing_cmd 1
  set latency_file [open $::env(VIEWS_SDF_LATENCY) w]
  foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} continue
      set times {}
      foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
          lappend times [sta::time_sta_ui [[$paths next] arrival]]
        }
        $paths finish
      }
      if {[llength $times] == 0} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "no register of $clock"
    }
    puts $latency_file [format "%s %.4f %d" $clock [expr {$sum / $count / 1000.0}] $count]
  }
  close $latency_file
}
if {[info exists ::env(VIEWS_WRITE_SDC)]} {
  write_sdc -digits 4 $::env(VIEWS_WRITE_SDC)
}
