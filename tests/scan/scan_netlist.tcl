read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set chain_count 8

# The next chain element behind a net, through buffers and delay cells that the resizer or hold repair
# may have put on a shift path: the scan input of a scan flop or the chain's scan output.
proc chain_loads {net index} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

# chains in shift order
set chains {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or open"
  }
  set net [$port getNet]
  set members {}
  while 1 {
    set loads [chain_loads $net $index]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] chain loads on net [$net getName] after [llength $members] flops"
    }
    set load [lindex $loads 0]
    if {[$load getName] eq "scan_out\[$index\]"} {
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain $inst]} {
      error "chain $index: [$inst getName] is reached twice"
    }
    dict set on_chain $inst $index
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $index: [$inst getName] has an open Q"
    }
  }
  lappend chains $members
}

set handle [open $::env(SCAN_CHAINS) w]
puts $handle "flops $flop_count"
puts $handle "chain length first last"
set index 0
foreach members $chains {
  puts $handle "$index [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr index
}
close $handle

# The broken copy feeds the middle flop of one chain from the scan input of the flop before it, so the
# chain loses one stage. Its length above stays that of the database.
if {$::env(SCAN_BREAK) ne ""} {
  set members [lindex $chains $::env(SCAN_BREAK)]
  if {[llength $members] < 2} {
    error "chain $::env(SCAN_BREAK) is too short to break"
  }
  set position [expr {[llength $members] / 2}]
  set bypassed [lindex $members [expr {$position - 1}]]
  set rewired [lindex $members $position]
  set source [[$bypassed findITerm SCD] getNet]
  [$rewired findITerm SCD] disconnect
  [$rewired findITerm SCD] connect $source
  puts "broken chain $::env(SCAN_BREAK): [$rewired getName] at position $position takes its scan input from net [$source getName], bypassing [$bypassed getName]"
}

write_verilog $::env(SCAN_NETLIST)
