source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 4_pdn

global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY)

# chains follow the placement
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

estimate_parasitics -placement
report_stage 5_global_place
save_stage 5_global_place
