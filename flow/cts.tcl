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

# Wire length between two points, with the detour around a strip that lies across a vertical run: strips
# block Metal1 to Metal4, so such a wire goes round the nearer end of the strip. The tree builder does not
# see the strips.
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc route_distance {x1 y1 x2 y2} {
  global strips
  set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set detour 0
  foreach strip $strips {
    lassign $strip x0 y0 x3 y3
    if {$y0 >= $low && $y3 <= $high && $x0 < $left && $right < $x3} {
      set detour [expr {max($detour, 2 * min($left - $x0, $x3 - $right))}]
    }
  }
  return [expr {$distance + $detour}]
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

# A register that the tree hangs on a branch net across a strip, or far from its driver, moves to the
# nearest leaf with room: such a pin saw 255 ps of clock slew against the 150 ps limit on the first routed pass.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that a tree was built from: the first net above the tree builder's own nets. The register tree
# and the clock gates' tree of one clock are different roots, with different insertion delays.
proc clock_root {net} {
  while {[string match clknet_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend leaves [list $net [clock_root $net] {*}[pin_location $driver]]
  }
}

set far_limit [ord::microns_to_dbu 200.0]
set handle [open $reports/clock_sinks_moved.txt w]
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set root [clock_root $net]
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set distance [route_distance $driver_x $driver_y $x $y]
    if {$distance <= $far_limit} {
      continue
    }
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root leaf_x leaf_y
      if {$leaf_net eq $net || $leaf_root ne $root || [llength [$leaf_net getITerms]] > 8} {
        continue
      }
      set candidate [route_distance $leaf_x $leaf_y $x $y]
      if {$candidate < $distance && ($best eq "" || $candidate < [lindex $best 0])} {
        set best [list $candidate $leaf_net]
      }
    }
    if {$best eq ""} {
      puts $handle "[$inst getName] [$net getName] [format %.1f [ord::dbu_to_microns $distance]] no leaf nearer"
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved
    puts $handle "[$inst getName] [$net getName] [format %.1f [ord::dbu_to_microns $distance]] -> [[lindex $best 1] getName] [format %.1f [ord::dbu_to_microns [lindex $best 0]]]"
  }
}
puts $handle "moved $moved"

# A leaf buffer in a channel can be fed from a branch across a strip, which delays its registers by the
# detour (0.7 ns on the writeback capture flops of place-5c). It moves to the branch of the same level and
# root that reaches it by the shortest wire, where there is room.
set branches {}
foreach net [$block getNets] {
  if {[regexp {^clknet_(\d+)_\d+_(_leaf_)?(.*)$} [$net getName] -> level - root] && [driver_of $net] ne ""} {
    lappend branches [list $net $level $root {*}[pin_location [driver_of $net]]]
  }
}
set moved 0
foreach leaf $leaves {
  lassign $leaf net root x y
  set input [[[driver_of $net] getInst] findITerm A]
  set parent [$input getNet]
  if {![regexp {^clknet_(\d+)_\d+_(_leaf_)?(.*)$} [$parent getName] -> level - parent_root]} {
    continue
  }
  lassign [pin_location [driver_of $parent]] parent_x parent_y
  set distance [route_distance $parent_x $parent_y $x $y]
  if {$distance - abs($parent_x - $x) - abs($parent_y - $y) < $far_limit} {
    continue
  }
  set best ""
  foreach branch $branches {
    lassign $branch branch_net branch_level branch_root branch_x branch_y
    if {$branch_net eq $parent || $branch_level ne $level || $branch_root ne $parent_root || [llength [$branch_net getITerms]] > 8} {
      continue
    }
    set candidate [route_distance $branch_x $branch_y $x $y]
    if {$candidate < $distance && ($best eq "" || $candidate < [lindex $best 0])} {
      set best [list $candidate $branch_net]
    }
  }
  if {$best eq ""} {
    puts $handle "[$net getName] [$parent getName] [format %.1f [ord::dbu_to_microns $distance]] no branch nearer"
    continue
  }
  $input disconnect
  $input connect [lindex $best 1]
  incr moved
  puts $handle "[$net getName] [$parent getName] [format %.1f [ord::dbu_to_microns $distance]] -> [[lindex $best 1] getName] [format %.1f [ord::dbu_to_microns [lindex $best 0]]]"
}
puts $handle "leaves moved $moved"
close $handle

# tree buffers legal before the repairs, so that the latencies they see stay
adopt_cells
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
without_fences { repair_design }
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
without_fences { repair_timing -setup -setup_margin 0.1 -repair_tns 100 }
without_fences { repair_timing -hold -hold_margin 0.03 }

adopt_cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement_cts.txt

estimate_parasitics -placement
report_closure 8_cts
save_stage 8_cts
