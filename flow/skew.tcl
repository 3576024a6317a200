set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# The tree builder hangs a few registers on branch nets, beside the leaf buffers of their subtree, and
# those registers are clocked a buffer stage or more ahead of every leaf. Extracted, they set the early end
# of the skew (seven PCLK registers from 1.938 ns at slow in run r4, the earliest leaf at 2.002 ns; three
# MCLK registers from 1.174 ns in run r5, the earliest leaf at 1.311 ns). Each one moves to the nearest
# leaf net of its subtree that has room, and the nets that lost or gained a register are routed again.
# The ECO rounds that follow time and repair the result.
read_libraries {slow}
read_db $flow_dir/12_fill.odb
set_flow_options
read_clocks $::env(FLOW_SDC)

remove_fillers
write_placement_snapshot $flow_dir/12_skew_snapshot.txt
write_wire_checksums $flow_dir/12_skew_wires.txt
set_kept_route_adjustments
global_route -start_incremental

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_center {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# subtree of a pclk tree net, from the tap that its name ends with; the mclk tree is one subtree
proc subtree {net} {
  if {[regexp {^clknet_.*_(pclk_[a-z0-9_]+_tap)$} [$net getName] -> tap]} {
    return $tap
  }
  if {[regexp {^clknet_(?:[0-9_]+|leaf_[0-9]+_)(mclk_muxed)$} [$net getName] -> tap]} {
    return $tap
  }
  return ""
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [string match clknet_* [[$output getNet] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# leaf nets with room, by subtree
set leaves {}
foreach net [$block getNets] {
  set tap [subtree $net]
  if {$tap ne "" && [string match clknet_leaf_* [$net getName]] && [net_driver $net] ne ""} {
    dict lappend leaves $tap $net
  }
}

set moves {}
foreach net [$block getNets] {
  set tap [subtree $net]
  if {$tap eq "" || [string match clknet_leaf_* [$net getName]] || ![drives_buffers $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [pin_center $iterm] x y
    set best ""
    set candidates [expr {[dict exists $leaves $tap] ? [dict get $leaves $tap] : {}}]
    foreach leaf $candidates {
      if {[llength [$leaf getITerms]] - 1 >= 8} {
        continue
      }
      lassign [pin_center [net_driver $leaf]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    if {$best eq ""} {
      error "no leaf of $tap has room for [[$iterm getInst] getName]"
    }
    lassign $best distance leaf
    lappend moves [list [[$iterm getInst] getName] [$net getName] [$leaf getName] [ord::dbu_to_microns $distance]]
    $iterm disconnect
    $iterm connect $leaf
  }
}

set handle [open $reports/12_skew.txt w]
puts $handle "registers moved from branch nets to leaf nets [llength $moves]"
foreach move $moves {
  lassign $move register from to distance
  puts $handle [format "%s %s -> %s %.1f um" $register $from $to $distance]
}
if {[llength $moves]} {
  if {[catch {route_changed_nets $flow_dir/12_skew_snapshot.txt $flow_dir/12_skew_wires.txt 12_skew $handle} message]} {
    puts $handle $message
    close $handle
    error $message
  }
} else {
  global_route -end_incremental
}
close $handle

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_12_skew.txt
save_stage 12_skew
