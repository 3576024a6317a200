set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# the ECO's result against its own extraction, in each mode
set mode $::env(FLOW_REPORT_MODE)
read_libraries {slow typ fast}
read_db $flow_dir/13_eco.odb
set_flow_options
read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
set_propagated_clock [all_clocks]
read_routed_parasitics $flow_dir/13_eco.spef

set handle [open $reports/13_eco.txt a]
report_routed $handle "after $mode"
close $handle
