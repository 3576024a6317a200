set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# Functional half of the ECO on the routed database: slew, load, setup and hold against parasitics
# extracted as sign-off extracts them, at the slow, typical and fast corners. The typical corner counts
# because the srams' input slew limit is lowest there relative to the slew seen. The margins are wide
# because a repaired net is routed again after the repair has judged it by an estimate: with margins of
# 10 % two rounds left 9 sram pins over the slew limit and 5 pins over the load limit.
read_libraries {slow typ fast}
set eco_in $::env(FLOW_ECO_IN)
set eco_out $::env(FLOW_ECO_OUT)
read_db $flow_dir/${eco_out}_shift.odb
set_flow_options
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::corners {
  read_spef -corner $corner $flow_dir/$eco_in[expr {$corner eq "typ" ? "" : "_$corner"}].spef
}

set handle [open $reports/$eco_out.txt a]
report_routed $handle "before func"

global_route -start_incremental

without_fences { repair_design -slew_margin 30 -cap_margin 30 }
without_fences { repair_timing -setup -setup_margin 0.1 -repair_tns 100 }
without_fences { repair_timing -hold -hold_margin 0.04 }

# Hold buffers are weak drivers: the line buffers' write data, which reaches both line pairs, came out of
# one round at 2.1 ns of slew against 0.6 ns. Slew and load are repaired again behind them.
without_fences { repair_design -slew_margin 30 -cap_margin 30 }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_$eco_out.txt

# every net whose pins changed in either half loses its wires and is routed again
# The cells that the shift half moved are moved again in place, so that the incremental router sees them.
lassign [changed_nets $flow_dir/${eco_out}_snapshot.txt] nets moved
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $moved {
  $inst setLocation {*}[$inst getLocation]
}
puts $handle "nets routed again [llength $nets]"
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_out.rpt

detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
  detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/antenna_$eco_out.txt

set drc [open $reports/${eco_out}_drc.rpt]
puts $handle "router violations [regexp -all -line {^violation type} [read $drc]]"
close $drc

close $handle

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_${eco_out}_fill.txt
save_stage $eco_out

# written before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
