set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# The release trees were sized for placement estimates, and repair leaves them alone. On the global routes
# every buffer between a stage flop and the asynchronous pins gets the smallest size that drives its load
# at about 0.4 ns of slew, and none is made smaller, so that the tree's stages stay even.
proc strengthen_release_buffers {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set queue {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  set buffers {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
        continue
      }
      dict set buffers [$driver getName] $driver
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend queue $input
      }
    }
  }
  set limits {1 0.05e-12 2 0.1e-12 4 0.2e-12 8 0.4e-12 16 1.0}
  set resized 0
  dict for {name buffer} $buffers {
    set pin [get_pins -quiet "$name/X"]
    if {$pin eq ""} {
      error "no output pin of $name"
    }
    set load [[get_nets -of_objects $pin] capacitance $scene max]
    regexp {(\d+)$} [[$buffer getMaster] getName] -> size
    foreach {candidate limit} $limits {
      if {$candidate >= $size && ($load <= $limit || $candidate == 16)} {
        break
      }
    }
    if {$candidate != $size} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$candidate]
      incr resized
    }
  }
  puts "release tree buffers [dict size $buffers], resized $resized"
  return $resized
}

# The shift-mode hold buffers add delay to paths of the functional mode and load to their drivers. Slew,
# load and setup are repaired where they broke, and hold is repaired last, all against the global routes.
read_libraries {slow typ fast}
read_db $flow_dir/10_route_shift_hold.odb
set_flow_options
if {![grt::have_routes]} {
  error "10_route_shift_hold holds no global routes"
}
set_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing

# constraints after the estimate, as in the shift session
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set handle [open $reports/10_route_hold.txt w]
report_routed $handle "before repair:"

# Setup repair keeps every buffer, since this mode sees the shift-mode delay cells as removable.
set hold_margin $::env(FLOW_HOLD_MARGIN)
without_fences { repair_design -slew_margin 35 -cap_margin 35 }
without_fences { repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal }
puts $handle "release tree buffers resized [strengthen_release_buffers]"
without_fences { repair_timing -hold -hold_margin $hold_margin }

adopt_cells
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement_route_hold.txt
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold.rpt

without_fences { repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 }
global_route -start_incremental
adopt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold_antenna.rpt
check_antennas -report_file $reports/antenna_route_hold.txt
check_placement -verbose -report_file_name $reports/check_placement_route_hold_antenna.txt

estimate_parasitics -global_routing
report_routed $handle "after repair:"
close $handle
save_stage 10_route_hold
