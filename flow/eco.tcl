set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Last session of an ECO round: functional hold at the slow, typical and fast corners, then routing.
read_libraries {slow typ fast}
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/${eco_out}_shift.odb
set_flow_options
read_clocks $::env(FLOW_SDC)

set changed [time_changed_nets $flow_dir/$eco_in $flow_dir/${eco_out}_snapshot.txt]
read_constraints $::env(FLOW_SDC) {
  estimate_parasitics -global_routing
  read_extracted_parasitics $flow_dir/$eco_in $changed
}

# Hold is repaired last. Its delay cells are weak drivers, so where they leave a slew or load miss, that is
# repaired and hold again after it.
without_fences { repair_timing -hold -hold_margin 0.04 }
for {set pass 0} {$pass < 2 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr pass} {
  without_fences { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }
  without_fences { repair_timing -hold -hold_margin 0.04 }
}

set handle [open $reports/$eco_out.txt w]
report_routed $handle "estimate before routing:"

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_$eco_out.txt

# a round that stops on its routes says why in its report
if {[catch {route_changed_nets $flow_dir/${eco_out}_snapshot.txt $flow_dir/${eco_out}_wires.txt $eco_out $handle} message]} {
  puts $handle $message
  close $handle
  error $message
}
close $handle

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_fill.txt
rename_clashing_nets
save_stage $eco_out

# written before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
