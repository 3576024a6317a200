set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# Sign-off judges slew at every corner, so the repairs here read the typical corner too.
read_libraries {slow typ fast}
read_db $flow_dir/9_shift_hold.odb
set_flow_options
read_clocks $::env(FLOW_SDC)
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The sram abstract has no antenna values, so check_antennas cannot see the nets across its edge. Each sram
# input gets a diode beside it, and so does each gate that an sram output drives.
proc place_diode {net x y} {
  global block diode
  set name "sram_antenna_[incr ::diode_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # a tie cell's own diffusion sits beside the pin
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      place_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
global_connect
adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_diodes.txt

set_route_adjustments

# global_route stops on overflow
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Routes bend around the strips, which the placement's estimate cannot see: slew, load and slack are
# repaired again against the routes, and moved cells are routed again. The slew and load margins are the
# global route's optimism against extraction on the nets that came near their limits (runs/closure.rst,
# electrical misses).
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC) {estimate_parasitics -global_routing}
without_fences { repair_design -slew_margin 35 -cap_margin 35 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# The setup margin is the global route's optimism against extraction at its 75th percentile over the 100
# worst endpoints of route-4 (0.18 ns, runs/rc_correlation.rst). The worst tenth, 0.51 to 0.92 ns, lay on
# nets round strip ends and is left to the ECO, which times against extraction. The hold margin is the
# largest hold optimism over the 100 worst endpoints of either mode at fast on a rebuild of release 1.2
# (0.141 ns, a shift-mode pixel input), since no later step repairs hold (Wire parasitics against
# extraction, hold).
set hold_margin $::env(FLOW_HOLD_MARGIN)
without_fences { repair_timing -setup -setup_margin 0.2 -repair_tns 100 }
without_fences { repair_timing -hold -hold_margin $hold_margin }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt

# Moved and repaired cells are routed again after the repairs that judged them, and such a route can come
# out far longer: on one build the fetch enable's select net went from 502 to 992 um round a strip end
# and missed setup by 1.5 ns with every repair met. Each limit is repaired once more against the final
# routes, hold last, and antennas after it.
estimate_parasitics -global_routing
without_fences { repair_design -slew_margin 35 -cap_margin 35 }
without_fences { repair_timing -setup -setup_margin 0.2 -repair_tns 100 }
without_fences { repair_timing -hold -hold_margin $hold_margin }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final_repair.rpt
without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final_antenna.rpt
check_antennas -report_file $reports/antenna_global_route.txt
check_placement -verbose -report_file_name $reports/check_placement_antenna.txt

estimate_parasitics -global_routing
report_closure 10_global_route
set handle [open $reports/10_global_route.txt a]
puts $handle "slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
close $handle
save_stage 10_global_route
