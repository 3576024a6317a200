set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Second session of an ECO round: shift-mode hold, on the first session's database.
read_libraries {slow typ fast}
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/${eco_out}_design.odb
set_flow_options
read_clocks $::env(FLOW_SHIFT_SDC)

set changed [time_changed_nets $flow_dir/$eco_in $flow_dir/${eco_out}_snapshot.txt]
read_constraints $::env(FLOW_SHIFT_SDC) {
  estimate_parasitics -global_routing
  read_extracted_parasitics $flow_dir/$eco_in $changed
}

without_fences { repair_timing -hold -hold_margin 0.04 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_shift.txt

global_route -end_incremental -allow_congestion
save_stage ${eco_out}_shift
