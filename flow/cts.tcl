source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 7_detail_place
set block [ord::get_db_block]

# The tree builder would give the srams a macro tree of their own, balanced apart from the registers. Their
# clock pins leave the net now and hang on a leaf of their channel's subtree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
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

# pclk trunk
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_width [$buffer_master getWidth]
set core [$block getCoreArea]

proc clock_buffer {name x y input} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A branch of the trunk runs vertically, then horizontally. Its first buffer sits at the start, so that the
# junction drives short wires only, then one at every buffer distance and the last at the end point, which
# drives the tap net.
proc trunk_branch {name input x0 y0 x1 y1} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / [ord::microns_to_dbu $::env(FLOW_CTS_BUFFER_DISTANCE)]))}]
  set net $input
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$count ? $length * $index / double($count) : 0}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [clock_buffer ${name}_[expr {$index == $count ? "tap" : $index}] $x $y $net]
  }
  return $net
}

# The clock mux that a clock port feeds. Clock net repair can put a buffer between them, which is followed.
proc port_mux {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A0"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no clock mux on $port"
}

set mux [port_mux pclk]
set pclk_net [[$mux findITerm X] getNet]
set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# The clock mux moves to the pclk port in the west corridor. The trunk crosses the line buffer column in
# the rowless gap between line pair 1 and the fetch pair and comes down at the junction east of the column.
set column [region_box u_line_ram_3]
set halo [ord::microns_to_dbu 20.0]
set east_x [expr {[$column xMax] + $halo + $buffer_width}]
$mux setLocation [expr {[$core xMin] + $buffer_width}] $port_y
set trunk [clock_buffer pclk_trunk_0 [expr {[$core xMin] + 3 * $buffer_width}] $port_y $pclk_net]
set junction [clock_buffer pclk_trunk_1 $east_x $port_y $trunk]

set channels {}
foreach {name lower upper} {
  line_0    u_line_ram_0  u_line_ram_1
  line_1    u_line_ram_2  u_line_ram_3
  fetch     u_fetch_ram_0 u_fetch_ram_1
  writeback u_wb_ram_0    u_wb_ram_1
} {
  lappend channels [list $name [channel_box $lower $upper] $lower $upper]
}

# Every sink in a channel box goes to the channel's tap, including register sinks placed there outside the
# fence (filter assembly flops). The clock gates, the registers in the west corridor and the other
# registers west of the junction, north and south of the trunk, have taps of their own: in a single
# register tree the gates were 0.4 ns early and the others up to 0.4 ns late. The registers east of the
# junction are split at the trunk as well: in one subtree of 5,129 sinks their arrivals spread over 0.65 ns
# at slow, against 0.6 ns of skew allowed for the whole clock.
proc sink_group {iterm} {
  global channels column east_x port_y
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    return clock_gates
  }
  lassign [pin_location $iterm] x y
  foreach channel $channels {
    lassign [lindex $channel 1] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [lindex $channel 0]
    }
  }
  if {$x < [$column xMin]} {
    return west
  }
  if {$x < $east_x} {
    return [expr {$y > $port_y ? "north" : "south"}]
  }
  return [expr {$y > $port_y ? "registers_north" : "registers"}]
}

set groups {}
foreach iterm [$pclk_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "pclk_trunk_0"} {
    dict lappend groups [sink_group $iterm] $iterm
  }
}

# The tree builder roots each subtree at the centre of its sinks and moves the tap buffer there, so every
# branch of the trunk runs to that centre. A channel's branch enters it at the mouth, east for the line
# and fetch pairs and west for the writeback pair, since it comes down the east side of the column first.
set taps {}
dict for {name iterms} $groups {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$name eq "west"} {
    set tap [clock_buffer pclk_west_tap [expr {[$core xMin] + 3 * $buffer_width}] $center_y $trunk]
  } else {
    set tap [trunk_branch pclk_$name $junction $east_x $port_y $center_x $center_y]
  }
  dict set taps $name $tap
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
}

# Trees below the taps, the clock gates' outputs and the other clocks' roots. A net left out of the list
# gets no tree, and the trunk given here would be buffered again.
set tree_nets [lmap net [dict values $taps] { $net getName }]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {oclk mclk rclk} {
  lappend tree_nets [[[[port_mux $port] findITerm X] getNet] getName]
}

# Liberty's fanout limit of 8 binds the tree too, at the leaves and along the root. Leaves take at most 7
# sinks, so that every leaf keeps a slot for a flop that a change on metal alone joins to it.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets \
  -clk_nets [join $tree_nets]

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

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([driver_of $net] eq "" ? 0 : 1)}]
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

# Flops that drive an sram's inputs, through buffers and inverters
proc sram_drivers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        break
      }
      set input [$inst findITerm A]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -unique $found]
}

# a dummy load that the tree builder left on a leaf, which an sram clock pin can replace
proc dummy_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The subtrees of the channels are small enough that the tree builder ends them at its last level without
# leaf buffers, so their leaves are the nets that drive registers.
set channel_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [driver_of $net] eq ""} {
    continue
  }
  set registers [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isSequential] ? 1 : 0} }]
  if {[lsearch $registers 1] >= 0} {
    lappend channel_leaves [list $net [clock_root $net] {*}[pin_location [driver_of $net]]]
  }
}

# Each sram joins the leaf of its channel's subtree that clocks most of the flops driving it, so that
# their write paths see no skew. A leaf at the fanout limit makes room by giving up a dummy load, and
# without one it gives way to the nearest leaf of that subtree with room.
set handle [open $reports/sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry inst -
  set tap ""
  foreach channel $channels {
    lassign $channel name - lower upper
    if {[string match *$lower.* [$inst getName]] || [string match *$upper.* [$inst getName]]} {
      set tap [[dict get $taps $name] getName]
    }
  }
  if {$tap eq ""} {
    error "[$inst getName] lies in no channel"
  }
  set shared {}
  foreach flop [sram_drivers $inst] {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      dict incr shared [$clock getName]
    }
  }
  set pin [$inst findITerm A_CLK]
  lassign [pin_location $pin] x y
  set best ""
  foreach leaf $channel_leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $tap || ([load_count $net] >= 8 && [dummy_load $net] eq "")} {
      continue
    }
    set count [expr {[dict exists $shared [$net getName]] ? [dict get $shared [$net getName]] : 0}]
    set score [list [expr {-$count}] [route_distance $leaf_x $leaf_y $x $y]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $net]
    }
  }
  if {$best eq ""} {
    error "no leaf below $tap has room for [$inst getName]"
  }
  if {[load_count [lindex $best 2]] >= 8} {
    odb::dbInst_destroy [dummy_load [lindex $best 2]]
  }
  $pin connect [lindex $best 2]
  puts $handle "[$inst getName] [[lindex $best 2] getName] drivers [expr {-[lindex $best 0]}] of [llength [sram_drivers $inst]] distance [format %.1f [ord::dbu_to_microns [lindex $best 1]]]"
}
close $handle

# A register that the tree hangs on a branch net across a strip, or far from its driver, moves to the
# nearest leaf with room: such a pin saw 255 ps of clock slew against the 150 ps limit on the first routed pass.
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

# The tree builder leaves some roots with 16 loads, and the fanout limit of 8 binds clock nets too. Such a
# net's loads are split by place into groups of at most 8, each behind a buffer of the driver's own cell.
proc clock_nets {} {
  global block
  set found {}
  set pending [lmap port {pclk oclk mclk rclk} { [[port_mux $port] findITerm X] getNet }]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[string match sg13g2_slgcp* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc split_clock_net {net} {
  global block
  set driver [driver_of $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set count [llength $loads]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]

  # order the loads along the longer side of their box
  set placed [lmap iterm $loads { list $iterm {*}[pin_location $iterm] }]
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set placed [lsort -integer -index [expr {$wide ? 1 : 2}] $placed]

  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$net getName]_split_$group"
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / double([llength $members]))}]
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [list $count $groups]
}

set handle [open $reports/clock_fanout.txt w]
set changed 1
while {$changed} {
  set changed 0
  foreach net [clock_nets] {
    if {[load_count $net] > 8 && [driver_of $net] ne ""} {
      lassign [split_clock_net $net] count groups
      puts $handle "[$net getName] loads $count -> $groups buffers"
      set changed 1
    }
  }
}
close $handle

# tree buffers legal before the repairs, so that the latencies they see stay
adopt_cells
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tap of a pclk sink, through the tree's buffers and the clock gates
set tap_names [dict create]
dict for {name net} $taps {
  dict set tap_names [$net getName] $name
}

proc sink_tap {iterm} {
  global tap_names
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $tap_names [$net getName]]} {
      return [dict get $tap_names [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set tap_sinks {}
set pins [sta::all_registers -clock_pins]
foreach entry $sram_clocks {
  lappend pins [sta::find_pin "[[lindex $entry 0] getName]/A_CLK"]
}
foreach pin $pins {
  set name [sink_tap [sta::sta_to_db_pin $pin]]
  if {$name ne ""} {
    dict lappend tap_sinks $name $pin
  }
}

# earliest and latest late arrival of the rising edge below each tap, slow corner
proc tap_arrivals {} {
  global tap_sinks
  sta::worst_slack_cmd max
  set found {}
  dict for {name pins} $tap_sinks {
    set times {}
    foreach pin $pins {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {$key eq {pclk slow rise}} {
          lappend times $time
        }
      }
    }
    dict set found $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $found
}

proc delay_tap {name} {
  global taps buffer_width
  set tap [[driver_of [dict get $taps $name]] getInst]
  set input [$tap findITerm A]
  set net [$input getNet]
  set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] pclk_${name}_delay_*]]
  lassign [$tap getLocation] x y
  set delayed [clock_buffer pclk_${name}_delay_[incr count] [expr {$x - $count * $buffer_width}] $y $net]
  $input disconnect
  $input connect $delayed
}

# The tree builder balances each subtree alone, so the shallower subtrees are brought to the mid arrival of
# the deepest, the register tree, by buffers ahead of their taps.
set step 60e-12
set added {}
set arrivals [tap_arrivals]
set target [tcl::mathfunc::max {*}[lmap {name range} $arrivals { expr {[tcl::mathop::+ {*}$range] / 2} }]]
for {set round 0} {$round < 16} {incr round} {
  if {$round > 0} {
    set arrivals [tap_arrivals]
  }
  set changed 0
  dict for {name range} $arrivals {
    lassign $range early late
    if {$target - ($early + $late) / 2 > $step / 2} {
      delay_tap $name
      dict incr added $name
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

proc report_taps {label} {
  global reports tap_sinks added
  set handle [open $reports/pclk_taps.txt a]
  dict for {name range} [tap_arrivals] {
    lassign $range early late
    set buffers [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    puts $handle [format "%-12s %-12s sinks %5d  earliest %.3f  latest %.3f  delay buffers %d" $label $name \
      [llength [dict get $tap_sinks $name]] [expr {$early * 1e9}] [expr {$late * 1e9}] $buffers]
  }
  close $handle
}

file delete $reports/pclk_taps.txt
if {$changed} {
  set handle [open $reports/pclk_taps.txt w]
  puts $handle "taps still apart after $round rounds"
  close $handle
}
report_taps balanced

adopt_cells
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Case analysis holds the test inputs constant, which hides their nets from repair. Their fanout is
# repaired with it lifted, as the shift mode needs the enable's tree anyway.
# The spare clusters' scan_mode taps are dont_touch, and this repair must move them onto the new
# buffers of scan_mode (RSZ-3006 otherwise), so they are kept again only after it.
set scan_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.u_scan_mode [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend scan_taps $inst
  }
}
unset_case_analysis [get_ports {scan_mode scan_en}]
without_fences { repair_design }
set_case_analysis 0 [get_ports {scan_mode scan_en}]
foreach inst $scan_taps {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
without_fences { repair_timing -setup -setup_margin 0.1 -repair_tns 100 }
without_fences { repair_timing -hold -hold_margin 0.03 }

adopt_cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement_cts.txt

estimate_parasitics -placement
report_taps repaired
report_closure 8_cts
save_stage 8_cts
