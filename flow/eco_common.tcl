# Repair margins of an ECO round on slew and load. A net that a round buffers or resizes is timed by its
# global route until the round's extraction, and the worst such nets read up to 1.5 times the estimate's
# capacitance there (runs/closure.rst, electrical misses).
set eco_slew_margin 35
set eco_cap_margin 35

# The incremental router of a round reads the detailed routes of the nets that it keeps as blockages, and the
# global route stage's adjustments then take their share of what those leave. On a filled database of
# commit f942b27 that left Metal2 105,019 of its 605,340 track units, against 200,453 at the global route
# stage. The round's nets to the srams first overflow the gcells at the srams' pin rows, which have no
# vertical capacity, and with the adjustments the incremental route found no way round them (GRT-0116).
# The kept wiring is the real use, so the round's incremental routes run without adjustments.
proc set_kept_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2-Metal5 0
}

# Parasitics for a session that follows another of the same round: nets changed since the round's snapshot
# lose their wires, which no longer reach every pin, and are timed by the global routes that the earlier
# session saved. Every other net keeps its extracted network. Returns the changed nets.
proc time_changed_nets {extraction snapshot} {
  lassign [changed_nets $snapshot] nets -
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_kept_route_adjustments
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted_parasitics $extraction $nets
  return $nets
}

# A net's wiring as the checksum of its wire's opcodes and data. Comparing them before and after a round
# counts the nets whose routes it changed, the ones it meant to and any that the router moved besides. The
# opcodes number [$wire length]: [$wire count] is smaller, and a checksum over it left out later paths and
# the router's patches.
proc wire_checksum {wire} {
  if {$wire eq "NULL"} {
    return none
  }
  set length [$wire length]
  set words {}
  for {set index 0} {$index < $length} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return "$length [zlib crc32 [join $words]]"
}

proc write_wire_checksums {file} {
  set handle [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      puts $handle [list [$net getName] [wire_checksum [$net getWire]]]
    }
  }
  close $handle
}

# names of the signal nets whose wiring differs from the checksums in $file, removed nets included
proc rewired_nets {file} {
  set sums {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    dict set sums [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set rewired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $sums $name] || [dict get $sums $name] ne [wire_checksum [$net getWire]]} {
      lappend rewired $name
    }
    dict unset sums $name
  }
  return [concat $rewired [dict keys $sums]]
}

# A net's wire rewritten with every path of the given type. The detailed router never rips up a net whose
# wire is FIXED, while its repair passes rip up any other net in a violation, kept wiring included
# (runs/closure.rst, ECO routing of named nets). The decoder gives no patch offsets to Tcl, so they are read
# from the patch opcodes (14, then three operands), and the copy must come out as long as the wire. One
# decoder and one encoder serve every wire, since each one made in Tcl stays as a command.
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]

proc set_wire_type {net type} {
  global wire_decoder wire_encoder
  set wire [$net getWire]
  set length [$wire length]
  $wire_decoder begin $wire
  set ops {}
  set patches 0
  while {[set op [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH { lappend ops [list newPath [$wire_decoder getLayer] $type] } \
      $odb::dbWireDecoder_POINT { lappend ops [list addPoint {*}[$wire_decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list addPoint {*}[$wire_decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list addVia [$wire_decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list addTechVia [$wire_decoder getTechVia]] } \
      $odb::dbWireDecoder_ITERM { lappend ops [list addITerm [$wire_decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list addBTerm [$wire_decoder getBTerm]] } \
      $odb::dbWireDecoder_RECT { lappend ops [list addRect]; incr patches } \
      default { error "[$net getName]: wire opcode $op cannot be copied" }
  }
  if {$patches} {
    set offsets {}
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend offsets [list [$wire getData $index] [$wire getData [incr index]] [$wire getData [incr index]] \
          [$wire getData [incr index]]]
      }
    }
    if {[llength $offsets] != $patches} {
      error "[$net getName]: $patches patches decoded, [llength $offsets] found"
    }
    set index 0
    for {set position 0} {$position < [llength $ops]} {incr position} {
      if {[lindex $ops $position] eq "addRect"} {
        lset ops $position [list addRect {*}[lindex $offsets $index]]
        incr index
      }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  $wire_encoder begin $wire
  foreach op $ops {
    $wire_encoder {*}$op
  }
  $wire_encoder end
  if {[$wire length] != $length} {
    error "[$net getName]: wire of $length opcodes copied as [$wire length]"
  }
}

# Clock and reset nets: those that reach a clock pin, or an asynchronous set or reset, through buffers and
# inverters. Tie cells drive constants, which are signal nets.
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} $master]} {
        return signal
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A_CLK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return clock
      }
      if {$pin in {RESET_B SET_B}} {
        return reset
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return signal
}

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# kept nets named in the router's violations, each with the first violation that names it
proc nets_in_violations {report held} {
  set found {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- type sources box} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $held $name] && ![dict exists $found $name]} {
        dict set found $name "$type with [lsearch -all -inline -not -exact $sources $source] at $box"
      }
    }
  }
  return $found
}

# Every net whose pins changed since the snapshot loses its wires and is routed again, and every other net
# keeps its wiring, held as FIXED while the detailed router runs. A violation that the router cannot clear
# round a held net releases that net if it is a signal net, which is then listed as a neighbour with the
# violation. A clock or reset net is never released: the round stops instead. An incremental route that ends
# congested stops the round too, since routing every net again changes every net, and such a round was
# always worse (runs/closure.rst, ECO round).
proc route_changed_nets {snapshot wires stage handle} {
  global reports
  lassign [changed_nets $snapshot] nets moved
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $handle "nets routed again [llength $nets]"

  foreach inst $moved {
    $inst setLocation {*}[$inst getLocation]
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set_wire_type $net FIXED
      dict set held [$net getName] $net
    }
  }
  puts $handle "nets held [dict size $held]"

  # The router cannot clear a violation against a held net, and from its stubborn-tile passes on it only
  # grinds at one (over 7 minutes on a pass of eco-7's replay), so a route with held nets ends after the
  # guide-tile passes. A clock or reset net in its violations stops the round. The signal nets in them are
  # released and the route runs again, and once no held net is in a violation a last route runs to the end.
  set_thread_count $::env(FLOW_THREADS)
  set neighbours {}
  for {set pass 0} {$pass < 3} {incr pass} {
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 5
    set blocking [nets_in_violations $reports/${stage}_drc.rpt $held]
    set blocked {}
    dict for {name reason} $blocking {
      set class [net_class [dict get $held $name]]
      if {$class ne "signal"} {
        lappend blocked "$class net $name, $reason"
      }
    }
    if {[llength $blocked] || ($pass == 2 && [dict size $blocking])} {
      error "$stage: the routes need room held by [expr {[llength $blocked] ? [join $blocked {; }] : [dict keys $blocking]}]"
    }
    if {![dict size $blocking]} {
      break
    }
    dict for {name reason} $blocking {
      set_wire_type [dict get $held $name] ROUTED
      dict unset held $name
      dict set neighbours $name $reason
    }
  }
  if {[violation_count $reports/${stage}_drc.rpt]} {
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  }

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    without_fences { repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 }
    # a diode's net is routed again
    foreach net [lindex [changed_nets $snapshot] 0] {
      if {[dict exists $held [$net getName]]} {
        set_wire_type $net ROUTED
        dict unset held [$net getName]
      }
    }
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $reports/antenna_$stage.txt
  dict for {name net} $held {
    set_wire_type $net ROUTED
  }

  puts $handle "router violations [violation_count $reports/${stage}_drc.rpt]"

  report_rewired_nets $snapshot $wires $stage $handle $neighbours
}

# Nets whose wiring changed, against the nets that the round routed again and those of its antenna diodes.
# Any other net that changed, and was not released as a neighbour, stops the round.
proc report_rewired_nets {snapshot wires stage handle neighbours} {
  global reports
  lassign [changed_nets $snapshot] nets -
  set meant {}
  foreach net $nets {
    dict set meant [$net getName] 1
  }
  set block [ord::get_db_block]
  set rewired [rewired_nets $wires]
  set status {}
  set classes {clock 0 reset 0 signal 0}
  set unexplained {}
  foreach name $rewired {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict set status $name removed
    } elseif {[dict exists $meant $name]} {
      dict set status $name "routed again"
    } else {
      set class [net_class $net]
      dict incr classes $class
      if {[dict exists $neighbours $name]} {
        dict set status $name "neighbour, $class: [dict get $neighbours $name]"
      } else {
        dict set status $name "outside the round, $class"
        lappend unexplained $name
      }
    }
  }
  set outside [expr {[dict get $classes clock] + [dict get $classes reset] + [dict get $classes signal]}]
  puts $handle "nets meant to change [dict size $meant] and removed [llength [lsearch -all [dict values $status] removed]]"
  puts $handle "nets with changed wiring [llength $rewired], outside the round $outside\
    (clock [dict get $classes clock], reset [dict get $classes reset], signal [dict get $classes signal])"
  puts $handle "neighbours moved to make room [dict size $neighbours]"
  set list [open $reports/${stage}_wires.txt w]
  dict for {name text} $status {
    puts $list "$name $text"
  }
  close $list
  if {[llength $unexplained]} {
    error "$stage: [llength $unexplained] nets outside the round changed, see reports/${stage}_wires.txt"
  }
}
