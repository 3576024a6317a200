set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 10_route_hold
if {![grt::have_routes]} {
  error "10_route_hold holds no global routes"
}

set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Long wires of the final routes can break antenna rules that held at global route: diodes, then a route again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/antenna_detail_route.txt

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $reports/11_detail_route.txt w]
puts $handle "router violations $markers"
close $handle

save_stage 11_detail_route
