set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# the ECO's result against its own extraction, in each mode
set mode $::env(FLOW_REPORT_MODE)
read_libraries {slow typ fast}
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/$eco_out.odb
set_flow_options
read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
set_propagated_clock [all_clocks]
foreach corner $::corners {
  read_spef -corner $corner $flow_dir/$eco_out[expr {$corner eq "typ" ? "" : "_$corner"}].spef
}

set handle [open $reports/$eco_out.txt a]
report_routed $handle "after $mode"
close $handle
