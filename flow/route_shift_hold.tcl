set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# Shift-mode hold against the global routes, at every corner that sign-off judges. The crossings and
# port paths that only this mode times were last repaired at placement, whose estimate has no routes.
read_libraries {slow typ fast}
read_db $flow_dir/10_global_route.odb
set_flow_options
if {![grt::have_routes]} {
  error "10_global_route holds no global routes"
}
set_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival when the SDC is read, so it is
# read once the routes are estimated, as sign-off reads it after extraction. Read before, it chose a
# register far from the mean and failed scan_out[1] by 0.09 ns at fast, which sign-off passes. The
# estimate is made again for the output loads that the SDC sets.
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set hold_margin $::env(FLOW_HOLD_MARGIN)
without_fences { repair_timing -hold -hold_margin $hold_margin }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_route_shift_hold.txt
global_route -end_incremental -congestion_report_file $reports/congestion_route_shift_hold.rpt

without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_shift_hold_antenna.rpt

estimate_parasitics -global_routing
set handle [open $reports/10_route_shift_hold.txt w]
puts $handle "instances [llength [get_cells *]]"
foreach corner $::corners {
  set paths [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts $handle "shift $corner hold wns [format %.3f $worst] failing $failing"
}
close $handle
save_stage 10_route_shift_hold
