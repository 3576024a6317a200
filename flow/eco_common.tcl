# Repair margins of an ECO round on slew and load. A net that a round buffers or resizes is timed by its
# global route until the round's extraction, and the worst such nets read up to 1.5 times the estimate's
# capacitance there (runs/closure.rst, electrical misses).
set eco_slew_margin 35
set eco_cap_margin 35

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
  set_route_adjustments
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted_parasitics $extraction $nets
}
