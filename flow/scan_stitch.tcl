set block [ord::get_db_block]
set chain_count 8
set band_height 40.0

# The functional clock port behind a register: through buffers, clock gates and the clock mux's
# functional input, which scan_mode low selects.
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock input"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_*  { set iterm [$inst findITerm A0] }
      sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set iterm [$inst findITerm A] }
      default        { error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no clock cell" }
    }
  }
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# scan flops by domain
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain_of $inst [clock_root [$inst findITerm CLK]]
  }
}

# A synchronizer's first stage takes its data from another domain or is named meta by the rtl. Its second
# stage follows it in the chain, so that the first stage feeds nothing but the next flop, and no chain
# ends on it.
set follower {}
set followers {}
foreach inst $flops {
  set source [driver_inst [$inst findITerm D]]
  set foreign [expr {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]}]
  if {!$foreign && ![string match meta* [lindex [split [$inst getName] .] end]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[dict exists $domain_of $load] && [[$iterm getMTerm] getName] eq "D"} {
      lappend next $load
    }
  }
  if {[llength $next] != 1 || [dict get $domain_of [lindex $next 0]] ne [dict get $domain_of $inst]} {
    if {$foreign} {
      continue
    }
    error "synchronizer stage [$inst getName] has no single second stage"
  }
  dict set follower $inst [lindex $next 0]
  dict set followers [lindex $next 0] 1
}

# units in snake order over bands of the placement
set units {}
foreach inst $flops {
  if {[dict exists $followers $inst]} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $follower [lindex $unit end]]} {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  lassign [location $inst] x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend units [dict get $domain_of $inst] [list $band $along $unit]
}

# Chains per domain follow the domain's share of the flops, at least one each, by largest remainder.
set domains [lsort [dict keys $units]]
if {[llength $domains] > $chain_count} {
  error "[llength $domains] clock domains for $chain_count chains"
}
set total [llength $flops]
set chains_of {}
set sizes {}
set remainders {}
set given 0
foreach domain $domains {
  set size [llength [concat {*}[lmap entry [dict get $units $domain] { lindex $entry 2 }]]]
  dict set sizes $domain $size
  set share [expr {double($size) * $chain_count / $total}]
  set whole [expr {max(1, int($share))}]
  dict set chains_of $domain $whole
  lappend remainders [list [expr {$share - $whole}] $domain]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr chains_of [lindex $entry 1]
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chains_of] 0]
  dict incr chains_of $largest -1
  incr given -1
}

# Cut each domain's order into chains of equal length, never inside a synchronizer, and stitch Q to SCD.
proc net_of_port {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {index members} {
  global block stale
  set previous [net_of_port "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  if {[$output getNet] ne "NULL"} {
    lappend stale [$output getNet]
    $output disconnect
  }
  $output connect $previous
}

set stale {}
set report {}
set index 0
foreach domain $domains {
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $units $domain]]] { lindex $entry 2 }]
  set count [dict get $chains_of $domain]
  set size [dict get $sizes $domain]
  set chain 0
  set taken 0
  set members {}
  foreach unit $order {
    lappend members {*}$unit
    incr taken [llength $unit]
    if {$chain == $count - 1 || $taken < ($chain + 1) * $size / $count} {
      continue
    }
    stitch $index $members
    lappend report [list $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    set members {}
    incr chain
    incr index
  }
  stitch $index $members
  lappend report [list $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}

# The tie cells and buffers that held the scan outputs low have nothing left to drive.
foreach net [lsort -unique $stale] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

set handle [open $reports/scan_chains.txt w]
puts $handle "chain domain length first last"
foreach row $report {
  puts $handle [join $row " "]
}
close $handle
