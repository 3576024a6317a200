set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# First half of an ECO round: shift-mode hold against the routed parasitics, extracted from the filled
# database as sign-off extracts them. The functional half reads this database, repairs the rest and routes
# every net that either half touched.
read_libraries {slow typ fast}
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/$eco_in.odb
set_flow_options
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

remove_fillers
write_placement_snapshot $flow_dir/${eco_out}_snapshot.txt

# A net that a repair creates or changes is timed by its global route, with the calibrated wire values,
# until the next extraction. Every other net keeps its extracted network.
set_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted_parasitics $flow_dir/$eco_in {}

without_fences { repair_timing -hold -hold_margin 0.04 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_shift.txt

# The global routes of the changed nets are saved with the database, since the functional half times
# those nets by them. Overflow is allowed here: the functional half routes these nets again.
global_route -end_incremental -allow_congestion
save_stage ${eco_out}_shift
