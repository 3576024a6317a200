# Placement fences. Every sram channel is a fence that holds only the cells on the pair's own nets: the
# capture flops, the address and data drivers and their repair and hold buffers. Unit logic in a channel
# reaches the other side of a strip only around it, because strips block Metal1 to Metal4, so the filter
# and the fetch and writeback logic settle at the channel mouths. A fence of the filter's own, beside the
# mouths, placed worse than the mouths alone (runs/closure.rst).

proc region_box {name} {
  global sram_master
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match *$name.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $sram_master match $name"
  }
  return [[lindex $found 0] getBBox]
}

# the rows of the channel between a pair's strips, inside the halos; a fence that touches a strip
# counts the whole strip as its own blockage
proc channel_box {lower upper} {
  set lower_box [region_box $lower]
  set upper_box [region_box $upper]
  set halo [ord::microns_to_dbu 20.0]
  return [list [$lower_box xMin] [expr {[$lower_box yMax] + $halo}] [$lower_box xMax] [expr {[$upper_box yMin] - $halo}]]
}

proc fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} {
    error "region $name exists"
  }
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

# pairs of srams that a net reaches
proc net_pairs {net} {
  global sram_master
  set pairs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
      regexp {u_(line|fetch|wb)_ram_(\d)} [$inst getName] -> kind number
      lappend pairs $kind[expr {$number / 2}]
    }
  }
  return [lsort -unique $pairs]
}

# Cells on a net that reaches only this pair's srams. The line buffers' write data reaches both line pairs,
# so its drivers stay with the filter at the mouths.
proc channel_cells {lower upper} {
  set found {}
  foreach name [list $lower $upper] {
    set macro ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *$name.u_macro [$inst getName]]} {
        set macro $inst
      }
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      if {[llength [net_pairs $net]] != 1} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} {
          lappend found $inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Gates whose every load lies in a channel join it, such as the load multiplexers in front of the
# writeback assembly. Left outside, the fence put them across a strip from their flops, and their nets
# ran round the strip's end (runs/closure.rst, writeback assembly path). Flops and latches stay out.
proc feeds_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        continue
      }
      incr loads
      if {![dict exists $members [[$other getInst] getName]]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0 && $loads <= 16}]
}

proc channel_feeders {cells} {
  set members {}
  foreach inst $cells {
    dict set members [$inst getName] 1
  }
  set feeders {}
  set level $cells
  for {set pass 0} {$pass < 2} {incr pass} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set candidate [$driver getInst]
          set master [$candidate getMaster]
          if {[dict exists $members [$candidate getName]] || [$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
            continue
          }
          if {[feeds_only $candidate $members]} {
            dict set members [$candidate getName] 1
            lappend next $candidate
          }
        }
      }
    }
    lappend feeders {*}$next
    set level $next
  }
  return $feeders
}

proc create_regions {} {
  global reports
  set block [ord::get_db_block]
  set handle [open $reports/regions.txt w]

  # sram channels
  foreach {name lower upper} {
    line_channel_0  u_line_ram_0  u_line_ram_1
    line_channel_1  u_line_ram_2  u_line_ram_3
    fetch_channel   u_fetch_ram_0 u_fetch_ram_1
    writeback_channel u_wb_ram_0  u_wb_ram_1
  } {
    set box [channel_box $lower $upper]
    set group [fence $name $box]
    set cells [channel_cells $lower $upper]
    set feeders [channel_feeders $cells]
    foreach inst [concat $cells $feeders] {
      $group addInst $inst
    }
    puts $handle "$name [lmap value $box { ord::dbu_to_microns $value }] cells [llength $cells] feeders [llength $feeders]"
  }
  close $handle
}

# The global placer cannot take these fences on a notched core: it counts the notch into the blocked area of
# every region and diverges. It places the design with the channels under soft blockages instead, the
# channel cells fixed beside their sram pins. The fences are
# made after it, for every legalization that follows.
proc snap {value origin pitch} {
  return [expr {$origin + int(floor(($value - $origin) / double($pitch))) * $pitch}]
}

proc seed_fences {} {
  global sram_master
  set block [ord::get_db_block]
  set ::seeded {}
  set origin_x [ord::microns_to_dbu 10.08]
  set origin_y [ord::microns_to_dbu 11.34]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  # The west corridor beside the line buffers is blocked too: the logic of the capture flops at the west
  # end of a channel would settle there, a strip's length from the rest of the filter.
  set column [region_box u_line_ram_0]
  set top [region_box u_line_ram_3]
  set blockage [odb::dbBlockage_create $block $origin_x [$column yMin] [$column xMin] [$top yMax]]
  $blockage setSoft
  foreach {lower upper} {u_line_ram_0 u_line_ram_1 u_line_ram_2 u_line_ram_3 u_fetch_ram_0 u_fetch_ram_1 u_wb_ram_0 u_wb_ram_1} {
    lassign [channel_box $lower $upper] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    foreach inst [channel_cells $lower $upper] {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] eq $sram_master} {
            lassign [$other getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set y [expr {min(max($y, $y0 + $row), $y1 - $row)}]
      $inst setLocation [snap $x $origin_x $site] [snap $y $origin_y $row]
      $inst setPlacementStatus FIRM
      lappend ::seeded $inst
    }

    # feeders beside their loads, which are seeded by now
    foreach inst [channel_feeders [channel_cells $lower $upper]] {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set y [expr {min(max($y, $y0 + $row), $y1 - $row)}]
      $inst setLocation [snap $x $origin_x $site] [snap $y $origin_y $row]
      $inst setPlacementStatus FIRM
      lappend ::seeded $inst
    }
  }
}

proc release_seeds {} {
  foreach inst $::seeded {
    $inst setPlacementStatus PLACED
  }
}

# Buffers that repair, the tree and hold fixing add join no group. Those placed inside a fence join it
# before legalization, so that they stay beside the pins they serve, and so do those placed over a strip,
# which join the fence of the strip's channel: no other fence is within the legalizer's reach from there.
proc adopt_cells {} {
  global sram_master
  set block [ord::get_db_block]
  set reach [expr {[[[ord::get_db] findMaster $sram_master] getHeight] + [ord::microns_to_dbu 40.0]}]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set channel [string match *channel* [$region getName]]
    foreach box [$region getBoundaries] {
      set grow [expr {$channel ? $reach : 0}]
      lappend boxes [list [$box xMin] [expr {[$box yMin] - $grow}] [$box xMax] [expr {[$box yMax] + $grow}] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|tie|antenna)} [[$inst getMaster] getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopted $adopted cells into fences"
}

# Repair legalizes what it inserts by itself, with no chance to adopt: a hold buffer or an antenna diode
# that it puts beside an sram pin in mid-channel is then a stranger to the fence, whose ends lie beyond the
# legalizer's reach (DPL-0036). Repairs run with the fences lifted; the fences come back with their cells
# and adopt the new ones.
# The release trees stay as flow/reset_tree.tcl built them, as the clock trees stay as built: repair may
# neither buffer their nets nor resize or remove their buffers, because slew repair once put buf_1 cells
# into a tree and that domain's release arrivals spread past the specification's limit. Antenna repair must
# still reach their nets, since odb refuses a diode on a dont_touch net (ODB-0373), so the trees are held
# only around the other repairs.
proc hold_release_trees {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match reset_tree_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch $hold
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch $hold
      }
    }
    incr count
  }
  return $count
}

proc without_fences {body} {
  set block [ord::get_db_block]
  set trees [expr {![string match repair_antennas* [string trim $body]]}]
  if {$trees} {
    hold_release_trees 1
  }
  set saved {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set members [lmap inst [$group getInsts] { $inst getName }]
    lappend saved [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
      lappend fixed [list $inst [$inst getLocation]]
    }
  }
  uplevel 1 $body
  if {$trees} {
    hold_release_trees 0
  }

  # Antenna repair legalizes its diodes and has left a fixed spare cell marked as placed in its old place.
  # Fixed cells must stay fixed, since a change on metal alone relies on them.
  foreach entry $fixed {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
      error "[$inst getName] moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus FIRM
  }

  # Repair's own legalization may have moved a cell across a fence's edge, so membership follows the
  # cells' places now: whatever lies inside a fence joins it, a member moved out leaves it.
  foreach entry $saved {
    lassign $entry name box members
    lassign $box x0 y0 x1 y1
    set group [fence $name $box]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
      }
    }
  }
}
