set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# First half of the ECO: shift-mode hold against the routed parasitics. The functional half reads this
# database, repairs the rest and routes every net that either half touched. The parasitics come from the
# filled database, as sign-off's do: the fill cells add load to the wires beside them (0.37 pF against 0.33
# pF on one long filter net of the first routed pass).
read_libraries {slow typ fast}
# A round reads the database FLOW_ECO_IN and writes FLOW_ECO_OUT.
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/$eco_in.odb
set_flow_options
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::corners {
  read_spef -corner $corner $flow_dir/$eco_in[expr {$corner eq "typ" ? "" : "_$corner"}].spef
}

# Timing reports after an edit crash the session while the extracted parasitics are loaded, so the
# result is reported from a new extraction after routing.
set handle [open $reports/$eco_out.txt w]
report_routed $handle "before shift"
close $handle
remove_fillers
write_placement_snapshot $flow_dir/${eco_out}_snapshot.txt

without_fences { repair_timing -hold -hold_margin 0.04 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_shift.txt
save_stage ${eco_out}_shift
