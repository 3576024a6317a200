source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 7_detail_place
set block [ord::get_db_block]

# The tree builder would give the srams a macro tree of their own, balanced apart from the registers. Their
# clock pins leave the net now and hang on a leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# Liberty's fanout limit of 8 binds the tree too, at the leaves and along the root.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets

# leaves of the register tree: the tree builder gives the clock gates a tree of their own
proc leaf_nets {root} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$root* [$net getName]]} {
      continue
    }
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -glob $masters sg13g2_sdf*] >= 0 && [lsearch -glob $masters sg13g2_slgcp*] < 0} {
      lappend found $net
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# each sram joins the nearest leaf with room under the fanout limit
set handle [open $reports/sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm A_CLK]
  lassign [pin_location $pin] x y
  set best ""
  foreach net [leaf_nets $root] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= 8} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf of $root has room for [$inst getName]"
  }
  $pin connect [lindex $best 1]
  puts $handle "[$inst getName] [[lindex $best 1] getName] [format %.1f [ord::dbu_to_microns [lindex $best 0]]]"
}
close $handle

# tree buffers legal before the repairs, so that the latencies they see stay
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Case analysis holds the test inputs constant, which hides their nets from repair. Their fanout is
# repaired with it lifted, as the shift mode needs the enable's tree anyway.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Synthesis merges the stage flops of a reset controller, so one flop drives its reset across the die.
# Its tree gets buffers strong enough that every region sees the release within the spread allowed.
# The walk passes buffers and inverters, and at most two other gates: the scan hold and a far domain's reset.
proc reset_tree_buffers {flop} {
  set found {}
  set waiting [list [list [[$flop findITerm Q] getNet] 2]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net gates
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set left $gates
      } elseif {$gates > 0} {
        set left [expr {$gates - 1}]
      } else {
        continue
      }
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [list [$output getNet] $left]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set handle [open $reports/reset_trees.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^u_\w+_reset\.stage_q} [$inst getName]]} {
    continue
  }
  set resized 0
  set buffers [reset_tree_buffers $inst]
  foreach buffer $buffers {
    if {[[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      replace_cell [$buffer getName] sg13g2_buf_8
      incr resized
    }
  }
  puts $handle "[$inst getName] buffers [llength $buffers] resized $resized"
}
close $handle

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.03

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement_cts.txt

estimate_parasitics -placement
report_closure 8_cts
save_stage 8_cts
