source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 4_pdn
seed_fences

# The placer's own buffering stops on the reset nets of a few thousand pins (RSZ-2008) once the channel
# cells are fixed. Those nets are buffered by repair after placement.
set large_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000} {
    $net setDoNotTouch 1
    lappend large_nets $net
  }
}
global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY)
foreach net $large_nets {
  $net setDoNotTouch 0
}

release_seeds
create_regions

# cells into their fences before repair, so that repair sees the wires they will have
adopt_cells
detailed_placement -max_displacement {1000 400}

# chains follow the placement
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

estimate_parasitics -placement
report_stage 5_global_place
save_stage 5_global_place
