# Spare cells for changes made on metal alone: clusters on a grid over the standard-cell area, and larger
# clusters beside each domain's control logic. The register port's revision field has a tie of each rail
# beside every bit. All of them are dont_touch from the floorplan on, and fixed once legalized.

set spare_grid_pitch 180.0
set spare_margin 25.0
set spare_row_width 24.0

# control clusters and the cells that they serve, found by name
set spare_sites {
  u_spare_rclk_0      {^u_register_port\.}
  u_spare_rclk_1      {^u_register_port\.}
  u_spare_rclk_2      {^u_register_port\.}
  u_spare_oclk        {^u_(pclk|mclk)_monitor\.|^u_oclk_reset\.}
  u_spare_pclk_reset  {^u_pclk_reset\.(?!stage_q)}
  u_spare_mclk_reset  {^u_mclk_reset\.(?!stage_q)}
  u_spare_fetch       {^u_pixel_path\.u_fetch\.}
  u_spare_writeback   {^u_pixel_path\.u_writeback\.}
  u_spare_config      {^u_pixel_path\.u_regs\.}
}

proc spare_cluster_of {name} {
  if {[regexp {^(u_spare_\w+|g_spare_grid\\?\[\d+\\?\]\.u_cluster)\.} $name -> cluster]} {
    return [string map {\\ {}} $cluster]
  }
  if {[regexp {^(u_register_port\.u_revision_\d)\.} $name -> bit]} {
    return $bit
  }
  return ""
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster ne ""} {
      dict lappend cells $cluster $inst
    }
  }
  return $cells
}

proc spare_keep {} {
  set count 0
  dict for {cluster insts} [spare_cells] {
    foreach inst $insts {
      $inst setDoNotTouch 1
      incr count
    }
  }
  if {!$count} {
    error "no spare cells in the netlist"
  }
  puts "spare and revision cells kept: $count"
}

# Boxes where no cluster may go, in microns: every sram pair with its channel and a margin, and the notch.
proc spare_keepouts {} {
  global spare_margin
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $spare_margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $spare_margin}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $spare_margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $spare_margin}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $spare_margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $spare_margin}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $spare_margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $spare_margin}]]
    }
  }
  return $boxes
}

# the notch's inner corner, from the rows: the lowest rows end at its west edge, and the rows that reach
# further east start at its north edge
proc spare_find_notch {} {
  set rows [[ord::get_db_block] getRows]
  set lowest ""
  foreach row $rows {
    set box [$row getBBox]
    if {$lowest eq "" || [$box yMin] < $lowest} {
      set lowest [$box yMin]
    }
  }
  set west 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $lowest} {
      set west [expr {max($west, [$box xMax])}]
    }
  }
  set north ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] > $west && ($north eq "" || [$box yMin] < $north)} {
      set north [$box yMin]
    }
  }
  return [list [ord::dbu_to_microns $west] [ord::dbu_to_microns $north]]
}

proc spare_legal {x y keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  set inset 20.0
  if {$x < [ord::dbu_to_microns [$core xMin]] + $inset || $x > [ord::dbu_to_microns [$core xMax]] - $inset ||
      $y < [ord::dbu_to_microns [$core yMin]] + $inset || $y > [ord::dbu_to_microns [$core yMax]] - $inset} {
    return 0
  }
  global spare_notch
  lassign $spare_notch notch_x notch_y
  if {$x > $notch_x - $inset && $y < $notch_y + $inset} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# the nearest legal point, searched on rings of 5 um
proc spare_nearest {x y keepouts} {
  for {set ring 0} {$ring <= 80} {incr ring} {
    set step [expr {$ring * 5.0}]
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * 5.0}] -$step [expr {$i * 5.0}] $step -$step [expr {$i * 5.0}] $step [expr {$i * 5.0}]] {
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        if {[spare_legal $cx $cy $keepouts]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $cx $cy $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error "no legal place for a spare cluster near $x $y"
}

proc spare_grid_points {} {
  global spare_grid_pitch spare_notch
  set spare_notch [spare_find_notch]
  set core [[ord::get_db_block] getCoreArea]
  set keepouts [spare_keepouts]
  set points {}
  for {set y [expr {[ord::dbu_to_microns [$core yMin]] + $spare_grid_pitch / 2}]} {$y < [ord::dbu_to_microns [$core yMax]]} {set y [expr {$y + $spare_grid_pitch}]} {
    for {set x [expr {[ord::dbu_to_microns [$core xMin]] + $spare_grid_pitch / 2}]} {$x < [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + $spare_grid_pitch}]} {
      if {[spare_legal $x $y $keepouts]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Cells of a cluster in rows of about spare_row_width, centered on the point, on the site grid. The
# legalizer then makes room for them.
proc spare_place_cluster {insts x y} {
  global spare_row_width
  set core [[ord::get_db_block] getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  set rows {}
  set current {}
  set width 0
  foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $insts] {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > [ord::microns_to_dbu $spare_row_width] && [llength $current]} {
      lappend rows [list $width $current]
      set current {}
      set width 0
    }
    lappend current $inst
    incr width $cell_width
  }
  lappend rows [list $width $current]
  set top [expr {[ord::microns_to_dbu $y] + [llength $rows] * $row / 2}]
  set index 0
  foreach entry $rows {
    lassign $entry width cells
    set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site) * $site}]
    set bottom [expr {$top - ($index + 1) * $row}]
    set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row) * $row}]
    foreach inst $cells {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr index
  }
}

# Cells in a channel fence serve the srams, not the unit's control, so they are left out.
proc spare_centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [spare_cluster_of [$inst getName]] eq "" && [$inst isPlaced] && [$inst getGroup] eq "NULL"} {
      lassign [$inst getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {!$count} {
    error "no placed cell matches $pattern"
  }
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Puts every cluster at its point and each revision tie pair beside the gate that reads the bit. Returns
# the places, for the report after legalization.
proc spare_place {} {
  global spare_sites
  global spare_notch
  set spare_notch [spare_find_notch]
  set cells [spare_cells]
  set keepouts [spare_keepouts]
  set places {}

  # grid clusters in the order of their index
  set grid {}
  dict for {cluster insts} $cells {
    if {[regexp {^g_spare_grid\[(\d+)\]} $cluster -> index]} {
      lappend grid [list $index $cluster]
    }
  }
  set points [spare_grid_points]
  if {[llength $points] != [llength $grid]} {
    error "[llength $points] grid points for [llength $grid] grid spare clusters"
  }
  foreach entry [lsort -integer -index 0 $grid] point $points {
    set cluster [lindex $entry 1]
    spare_place_cluster [dict get $cells $cluster] {*}$point
    dict set places $cluster [list grid {*}$point]
  }

  # control clusters beside their logic; more clusters of one site go 30 um to either side of the first
  set taken {}
  dict for {cluster pattern} $spare_sites {
    if {![dict exists $cells $cluster]} {
      error "no spare cluster $cluster"
    }
    lassign [spare_centroid $pattern] x y
    dict incr taken $pattern
    set count [dict get $taken $pattern]
    set offset [expr {($count / 2) * 30.0 * ($count % 2 ? -1 : 1)}]
    lassign [spare_nearest [expr {$x + $offset}] $y $keepouts] x y
    spare_place_cluster [dict get $cells $cluster] $x $y
    dict set places $cluster [list control $x $y]
  }

  # revision ties beside the gate that reads the bit
  dict for {cluster insts} $cells {
    if {![string match u_register_port.u_revision_* $cluster]} {
      continue
    }
    set reader ""
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              set reader [$load getInst]
            }
          }
        }
      }
    }
    if {$reader eq ""} {
      error "$cluster: no tie of the bit reaches a gate"
    }
    lassign [$reader getLocation] x y
    spare_place_cluster $insts [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    dict set places $cluster [list revision [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $places
}

proc spare_fix {} {
  dict for {cluster insts} [spare_cells] {
    foreach inst $insts {
      $inst setPlacementStatus FIRM
    }
  }
}

# every spare by cluster, kind, place and type
proc spare_report {file places} {
  set handle [open $file w]
  puts $handle "# cluster kind target_x target_y instance type x y"
  set types {}
  set total 0
  dict for {cluster insts} [spare_cells] {
    lassign [dict get $places $cluster] kind x y
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts] {
      lassign [$inst getLocation] cell_x cell_y
      set type [[$inst getMaster] getName]
      puts $handle [format "%s %s %.1f %.1f %s %s %.2f %.2f" $cluster $kind $x $y [string map {\\ {}} [$inst getName]] $type \
        [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]]
      dict incr types $type
      incr total
    }
  }
  puts $handle "# cells $total"
  dict for {type count} $types {
    puts $handle "# $type $count"
  }
  close $handle
}
