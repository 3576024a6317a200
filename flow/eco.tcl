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

# Every net whose pins changed in the round loses its wires and is routed again, and every other net keeps
# its wiring. An incremental route that ends congested stops the round: routing every net again changes
# every net, and such a round was always worse (runs/closure.rst, ECO round).
lassign [changed_nets $flow_dir/${eco_out}_snapshot.txt] nets moved
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $handle "nets routed again [llength $nets]"

foreach inst $moved {
  $inst setLocation {*}[$inst getLocation]
}
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_out.rpt

set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  without_fences { repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 }
  detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/antenna_$eco_out.txt

set drc [open $reports/${eco_out}_drc.rpt]
puts $handle "router violations [regexp -all -line {^violation type} [read $drc]]"
close $drc

# nets whose wiring changed, against the nets that the round routed again and those of its antenna diodes
lassign [changed_nets $flow_dir/${eco_out}_snapshot.txt] nets -
set meant {}
foreach net $nets {
  dict set meant [$net getName] 1
}
set outside {}
set removed 0
set block [ord::get_db_block]
set rewired [rewired_nets $flow_dir/${eco_out}_wires.txt]
foreach name $rewired {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  } elseif {![dict exists $meant $name]} {
    lappend outside $name
  }
}
puts $handle "nets meant to change [dict size $meant] and removed $removed"
puts $handle "nets with changed wiring [llength $rewired], outside the round [llength $outside]"
close $handle
set list [open $reports/${eco_out}_wires.txt w]
foreach name $rewired {
  puts $list "$name [expr {[dict exists $meant $name] ? "routed again" : [$block findNet $name] eq "NULL" ? "removed" : "outside the round"}]"
}
close $list

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_fill.txt
rename_clashing_nets
save_stage $eco_out

# written before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
