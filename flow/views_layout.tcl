set views_dir $::env(VIEWS_DIR)
set top grosseto_tlb
set_thread_count $::env(THREADS)

read_db $::env(VIEWS_SOURCE)/final.odb

# abstract
set full_lef $views_dir/work/$top.full.lef
file mkdir [file dirname $full_lef]
write_abstract_lef -bloat_occupied_layers $full_lef

# The abstract blocks every layer in use, the supply straps and threshold implants included.
# Keep blockages on the signal layers only, so that the top's grid can drop onto the M8 and M9 pins.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set source [open $full_lef]
set lef [open $views_dir/$top.lef w]
set in_obs 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $blocked_layers}]
  }
  if {!$in_obs || $keep} {
    puts $lef $line
  }
}
close $source
close $lef

# parasitics
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $views_dir/$top.spef
