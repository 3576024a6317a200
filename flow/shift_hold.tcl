set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# The shift mode clocks every domain from scan_clk, so crossings and output ports get hold checks between
# trees of different insertion delay. A session of the shift mode alone repairs them: the budgets of the
# two modes name the same ports against different clocks.
read_libraries
read_db $flow_dir/8_cts.odb
set_flow_options
estimate_parasitics -placement
read_constraints $::env(FLOW_SHIFT_SDC) {estimate_parasitics -placement}

without_fences { repair_timing -hold -hold_margin 0.05 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_shift.txt

estimate_parasitics -placement
set handle [open $reports/9_shift_hold.txt w]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1] 0]
  puts $handle "shift $corner hold wns [format %.3f [get_property $path slack]]"
}
close $handle
save_stage 9_shift_hold
