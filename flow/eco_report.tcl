set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# a database against its own extraction, in one mode
set mode $::env(FLOW_REPORT_MODE)
set database $::env(FLOW_REPORT_DB)
read_libraries {slow typ fast}
read_db $flow_dir/$database.odb
set_flow_options
read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
set_propagated_clock [all_clocks]
read_extracted_parasitics $flow_dir/$database {}

set handle [open $reports/$::env(FLOW_REPORT_FILE) a]
report_routed $handle $mode
close $handle
