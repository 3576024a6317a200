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

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# flops of the crossing wrappers, left plain by scan replacement
set crossing_flops {}
set handle [open $flow_dir/1_synth_wrappers.txt]
foreach line [split [read $handle] \n] {
  if {![string match #* $line]} {
    foreach flop [lrange [split [string trim $line]] 2 end] {
      dict set crossing_flops $flop 1
    }
  }
}
close $handle

# scan flops by domain, in snake order over bands of the placement
set placed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $crossing_flops [string map {\\ {}} [$inst getName]]]} {
    error "[$inst getName] of a crossing wrapper is a scan flop"
  }
  lassign [location $inst] x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend placed [clock_root [$inst findITerm CLK]] [list $band $along $inst]
}

# Every domain has a chain of its own. Each further chain goes to the domain whose chains are longest.
set domains [lsort [dict keys $placed]]
if {[llength $domains] > $chain_count} {
  error "[llength $domains] clock domains for $chain_count chains"
}
set chains_of {}
set sizes {}
foreach domain $domains {
  dict set sizes $domain [llength [dict get $placed $domain]]
  dict set chains_of $domain 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  foreach domain $domains {
    set length [expr {double([dict get $sizes $domain]) / [dict get $chains_of $domain]}]
    if {$longest eq "" || $length > [lindex $longest 0]} {
      set longest [list $length $domain]
    }
  }
  dict incr chains_of [lindex $longest 1]
}

# Cut each domain's order into chains of equal length and stitch Q to SCD.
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
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $placed $domain]]] { lindex $entry 2 }]
  set count [dict get $chains_of $domain]
  set size [dict get $sizes $domain]
  set chain 0
  set taken 0
  set members {}
  foreach inst $order {
    lappend members $inst
    incr taken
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
