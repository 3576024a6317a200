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
# session saved. Every other net keeps its extracted network.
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
}

# A net's wiring as the checksum of its wire's opcodes and data. Comparing them before and after a round
# counts the nets whose routes it changed, the ones it meant to and any that the router moved besides.
proc wire_checksum {wire} {
  if {$wire eq "NULL"} {
    return none
  }
  set count [$wire count]
  set words {}
  for {set index 0} {$index < $count} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return "$count [zlib crc32 [join $words]]"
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

# Every net whose pins changed since the snapshot loses its wires and is routed again, and every other net
# keeps its wiring. An incremental route that ends congested stops the round: routing every net again
# changes every net, and such a round was always worse (runs/closure.rst, ECO round).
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

  set_thread_count $::env(FLOW_THREADS)
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    without_fences { repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 }
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $reports/antenna_$stage.txt

  set drc [open $reports/${stage}_drc.rpt]
  puts $handle "router violations [regexp -all -line {^violation type} [read $drc]]"
  close $drc

  # nets whose wiring changed, against the nets that the round routed again and those of its antenna diodes
  lassign [changed_nets $snapshot] nets -
  set meant {}
  foreach net $nets {
    dict set meant [$net getName] 1
  }
  set outside {}
  set removed 0
  set block [ord::get_db_block]
  set rewired [rewired_nets $wires]
  foreach name $rewired {
    if {[$block findNet $name] eq "NULL"} {
      incr removed
    } elseif {![dict exists $meant $name]} {
      lappend outside $name
    }
  }
  puts $handle "nets meant to change [dict size $meant] and removed $removed"
  puts $handle "nets with changed wiring [llength $rewired], outside the round [llength $outside]"
  set list [open $reports/${stage}_wires.txt w]
  foreach name $rewired {
    puts $list "$name [expr {[dict exists $meant $name] ? "routed again" : [$block findNet $name] eq "NULL" ? "removed" : "outside the round"}]"
  }
  close $list
}
