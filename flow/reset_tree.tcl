set block [ord::get_db_block]
set reset_fanout 8
set reset_slew_target 0.2
set reset_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_buffers {}
set reset_count 0

proc reset_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc reset_is_asynchronous {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

proc reset_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# loads of a net seen through its buffers, and those buffers
proc reset_tree_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[reset_is_buffer $inst] && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
      lassign [reset_tree_sinks [$output getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers $inst {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# Release nets of a stage flop: the first nets past its gates that reach an asynchronous pin. The walk
# passes inverters and at most two other gates (the scan hold and a far domain's release), so it never
# strays into the logic that the regions feed.
proc reset_release_nets {net budget gates} {
  lassign [reset_tree_sinks $net] sinks buffers
  foreach iterm $sinks {
    if {[reset_is_asynchronous $iterm]} {
      return [list [list $net $sinks $buffers $gates]]
    }
  }
  set found {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set cost [expr {[string match sg13g2_inv_* [$master getName]] ? 0 : 1}]
    if {$cost > $budget} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reset_release_nets [$output getNet] [expr {$budget - $cost}] [concat $gates $inst]]
      }
    }
  }
  return $found
}

proc reset_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a cell inside a fence joins it, a member placed outside leaves it
proc reset_fence {inst} {
  global block
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group "NULL"
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }
  set current [$inst getGroup]
  if {$current ne "NULL" && $current ne $group} {
    $current removeInst $inst
  }
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

proc reset_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A point over a strip, or within the margin of one, moves to the nearest side of the margin, unless it is
# in a channel. The legalizer would otherwise part a stage flop from its gates, and adopt_cells would
# pull a buffer near a strip's outer edge into that strip's channel.
proc reset_legal {x y} {
  global reset_channels reset_keepouts
  set box [reset_inside $x $y $reset_keepouts]
  if {$box eq "" || [reset_inside $x $y $reset_channels] ne ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best [list $x $y]
  set shortest ""
  foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $candidate other_x other_y
    if {[reset_inside $other_x $other_y $reset_keepouts] ne "" && [reset_inside $other_x $other_y $reset_channels] eq ""} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$shortest eq "" || $distance < $shortest} {
      set shortest $distance
      set best $candidate
    }
  }
  return $best
}

proc reset_place {inst x y} {
  lassign [reset_legal $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  reset_fence $inst
}

proc reset_buffer {input x y {tree 1}} {
  global block reset_buffers reset_count reset_buffer_sizes
  while {[$block findInst reset_tree_$reset_count] ne "NULL" || [$block findNet reset_tree_net_$reset_count] ne "NULL"} {
    incr reset_count
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_buffer_sizes 0]] reset_tree_$reset_count]
  set output [odb::dbNet_create $block reset_tree_net_$reset_count]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  reset_place $inst $x $y
  if {$tree} {
    lappend reset_buffers $inst
  }
  return $output
}

# Halves the points across the longer side of their box until there are count groups of nearly equal size.
proc reset_split {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set low [expr {$count / 2}]
  set cut [expr {([llength $points] * $low + $count / 2) / $count}]
  return [concat [reset_split [lrange $points 0 $cut-1] $low] [reset_split [lrange $points $cut end] [expr {$count - $low}]]]
}

# every point ends up levels buffers below net, so all branches are equally deep
proc reset_grow {net points levels} {
  global reset_fanout
  if {$levels == 0} {
    if {[llength $points] > $reset_fanout} {
      error "reset tree leaf of [llength $points] loads"
    }
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  set reach [expr {$reset_fanout ** $levels}]
  set count [expr {([llength $points] + $reach - 1) / $reach}]
  foreach group [reset_split $points $count] {
    reset_grow [reset_buffer $net {*}[reset_centroid $group]] $group [expr {$levels - 1}]
  }
}

set reset_channels {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend reset_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reset_margin [ord::microns_to_dbu 25.0]
set reset_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend reset_keepouts [list [expr {[$box xMin] - $reset_margin}] [expr {[$box yMin] - $reset_margin}] \
      [expr {[$box xMax] + $reset_margin}] [expr {[$box yMax] + $reset_margin}]]
  }
}

# stage flops by controller
set stage_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_\w+_reset)\.stage_q} [$inst getName] -> controller]} {
    dict lappend stage_flops $controller $inst
  }
}
if {![dict size $stage_flops]} {
  error "no reset stage flops"
}

# release nets, their loads and the old buffers
set releases {}
dict for {controller flops} $stage_flops {
  foreach flop $flops {
    set seen {}
    foreach entry [reset_release_nets [[$flop findITerm Q] getNet] 2 {}] {
      lassign $entry net sinks buffers gates
      if {[$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      set points [lmap iterm $sinks { list $iterm {*}[reset_location $iterm] }]
      dict lappend releases $controller [list $flop $net $points $buffers $gates]
    }
    if {![llength $seen]} {
      error "[$flop getName] reaches no asynchronous pin"
    }
  }
}

# Every tree of a controller gets the depth of its largest, because the spread is judged over all the
# controller's pins. Small trees become chains of buffers.
set handle [open $reports/reset_release_trees.txt w]
dict for {controller entries} $releases {
  set depth 1
  foreach entry $entries {
    while {$reset_fanout ** $depth < [llength [lindex $entry 2]]} {
      incr depth
    }
  }

  # stage flop and gates at the centroid of all their loads
  foreach flop [lsort -unique [lmap entry $entries { lindex $entry 0 }]] {
    set points {}
    set gates {}
    foreach entry $entries {
      if {[lindex $entry 0] eq $flop} {
        lappend points {*}[lindex $entry 2]
        lappend gates {*}[lindex $entry 4]
      }
    }
    lassign [reset_centroid $points] x y
    set gates [lsort -unique $gates]
    foreach inst [concat $flop $gates] {
      reset_place $inst $x $y
    }

    # The scan neighbours stay where the chain was stitched, so they go behind a buffer of their own by
    # the flop. Their wire would otherwise load the release.
    set output [$flop findITerm Q]
    set others {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output && [$iterm getInst] ni $gates} {
        lappend others $iterm
      }
    }
    if {[llength $others]} {
      foreach iterm $others {
        $iterm disconnect
      }
      set scan_net [reset_buffer [$output getNet] {*}[reset_location $output] 0]
      foreach iterm $others {
        $iterm connect $scan_net
      }
    }
  }

  foreach entry $entries {
    lassign $entry flop net points buffers
    $net setDoNotTouch 0
    foreach point $points {
      [lindex $point 0] disconnect
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }

    # the root buffer sits by the gate, the rest at the centroids of their groups
    set first [llength $reset_buffers]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    reset_grow [reset_buffer $net {*}[reset_location $driver]] $points [expr {$depth - 1}]

    lassign [reset_tree_sinks $net] sinks
    if {[lsort [lmap iterm $sinks { $iterm getId }]] ne [lsort [lmap point $points { [lindex $point 0] getId }]]} {
      error "[$net getName]: the tree lost or gained loads"
    }
    puts $handle "[$flop getName] [$net getName] loads [llength $points] levels $depth buffers [expr {[llength $reset_buffers] - $first}] replaced [llength $buffers]"
  }
}

# Buffers grow one size at a time until every output slew is under the target. An upsized buffer loads
# its parent more, so this takes a few passes. The delays of nets made through odb stay stale after
# estimate_parasitics, and a slew property does not update them, so every pass recomputes all delays
# before it reads a slew.
proc reset_estimate {} {
  estimate_parasitics -placement
  sta::delays_invalid
  sta::find_delays
}

reset_estimate
for {set pass 1} {$pass <= 2 * [llength $reset_buffer_sizes]} {incr pass} {
  set slow {}
  foreach inst $reset_buffers {
    set size [lsearch -exact $reset_buffer_sizes [[$inst getMaster] getName]]
    if {$size + 1 < [llength $reset_buffer_sizes] && [get_property [get_pins [$inst getName]/X] slew_max] > $reset_slew_target} {
      lappend slow [list $inst [lindex $reset_buffer_sizes $size+1]]
    }
  }
  if {![llength $slow]} {
    break
  }
  foreach entry $slow {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
  }
  reset_estimate
}

# repair would rebuffer these nets by fanout alone
set reset_tree_nets {}
set worst 0.0
set sizes {}
foreach inst $reset_buffers {
  lappend reset_tree_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  set worst [expr {max($worst, [get_property [get_pins [$inst getName]/X] slew_max])}]
  dict incr sizes [[$inst getMaster] getName]
}
set reset_tree_nets [lsort -unique $reset_tree_nets]
foreach net $reset_tree_nets {
  $net setDoNotTouch 1
}
puts $handle "buffers [llength $reset_buffers] $sizes"
puts $handle "worst output slew [format %.3f $worst] ns, target $reset_slew_target ns, sizing passes $pass"
close $handle
