set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# The shift-mode hold buffers add delay to paths of the functional mode and load to their drivers. Slew,
# load and setup are repaired where they broke, and hold is repaired last, all against the global routes.
read_libraries {slow typ fast}
read_db $flow_dir/10_route_shift_hold.odb
set_flow_options
if {![grt::have_routes]} {
  error "10_route_shift_hold holds no global routes"
}
set_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing

# constraints after the estimate, as in the shift session
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set handle [open $reports/10_route_hold.txt w]
report_routed $handle "before repair:"

# Setup repair keeps every buffer, since this mode sees the shift-mode delay cells as removable.
set hold_margin $::env(FLOW_HOLD_MARGIN)
without_fences { repair_design -slew_margin 35 -cap_margin 35 }
without_fences { repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal }
without_fences { repair_timing -hold -hold_margin $hold_margin }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_route_hold.txt
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold.rpt

without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold_antenna.rpt
check_antennas -report_file $reports/antenna_route_hold.txt
check_placement -verbose -report_file_name $reports/check_placement_route_hold_antenna.txt

estimate_parasitics -global_routing
report_routed $handle "after repair:"
close $handle
save_stage 10_route_hold
