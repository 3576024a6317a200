set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# First session of an ECO round: slew, load and setup of the functional mode at the slow, typical and fast
# corners, against the parasitics extracted from the filled database as sign-off extracts them. The typical
# corner counts because the srams' input slew limit is lowest there relative to the slew seen. Hold comes
# after, in the shift session and then the functional one, so that no later resizing speeds a repaired
# hold path up.
read_libraries {slow typ fast}
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/$eco_in.odb
set_flow_options
read_clocks $::env(FLOW_SDC)

remove_fillers
write_placement_snapshot $flow_dir/${eco_out}_snapshot.txt
write_wire_checksums $flow_dir/${eco_out}_wires.txt

# A net that a repair creates or changes is timed by its global route, with the calibrated wire values,
# until the next extraction. Every other net keeps its extracted network.
set_kept_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted_parasitics $flow_dir/$eco_in {}
read_constraints $::env(FLOW_SDC) {
  estimate_parasitics -global_routing
  read_extracted_parasitics $flow_dir/$eco_in {}
}

# The margins stand for the difference between a repaired net's global-route estimate and its extraction
# after routing (runs/closure.rst, electrical misses).
without_fences { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }
without_fences { repair_timing -setup -setup_margin 0.1 -repair_tns 100 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_design.txt

# The global routes of the changed nets are saved with the database, since the next sessions time those
# nets by them. Overflow is allowed here: the last session routes these nets again.
global_route -end_incremental -allow_congestion
save_stage ${eco_out}_design
