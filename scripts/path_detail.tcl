# One setup path at the slow corner, stage by stage: each cell with its place, and each net with its
# driver-to-load distance, its wire and layers, its load and the stage's delay. Run with openroad from
# the repository with the flow's environment and REPORT_DB, REPORT_TO (an endpoint pin) and optionally
# REPORT_FROM set. REPORT_PARASITICS is placement, global_routing or the path of an extraction without
# its corner suffix. The wire of a routed net is its detailed route, else its global route.
set ::clock_tree_built [expr {![info exists ::env(REPORT_CLOCKS)] || $::env(REPORT_CLOCKS) ne "ideal"}]
source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries {slow fast}
read_db $::env(REPORT_DB)
set_flow_options
read_sdc $::env(FLOW_SDC)
# before the tree the clocks are ideal
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  set_route_adjustments
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  read_extracted_parasitics $parasitics {}
}

set arguments [list -to [get_pins $::env(REPORT_TO)] -corner slow -path_delay max -group_path_count 1]
if {[info exists ::env(REPORT_FROM)] && $::env(REPORT_FROM) ne ""} {
  lappend arguments -from [get_pins $::env(REPORT_FROM)]
}
set path [lindex [find_timing_paths {*}$arguments] 0]
if {$path eq ""} {
  error "no setup path to $::env(REPORT_TO)"
}
set block [ord::get_db_block]
set scene [sta::find_scene slow]

proc microns {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

proc db_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] ok x y
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc place_of {pin} {
  lassign [db_pin_xy $pin] x y
  return "([microns $x], [microns $y])"
}

# wire length by layer, from the router's own report
proc wire_of {net sta_net} {
  if {$::parasitics eq "placement"} {
    return "not routed"
  }
  set kind [expr {[$net getWire] ne "NULL" ? "detailed_route" : "global_route"}]
  sta::redirect_string_begin
  report_wire_length -net $sta_net -$kind -verbose
  set text [sta::redirect_string_end]
  if {![regexp {wire length: ([0-9.]+)um} $text -> total]} {
    error "no $kind wire length for [$net getName]: $text"
  }
  set words [lmap {all layer length} [regexp -all -inline {Layer (\S+): ([0-9.]+)um} $text] { list $layer $length }]
  return "[string map {_ { }} $kind] $total um ([join $words {, }])"
}

puts "path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
puts "parasitics $parasitics, slack [format %.3f [get_property $path slack]] ns"
set previous ""
set previous_arrival 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set delay [format %.3f [expr {$arrival - $previous_arrival}]]
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    set cell port
  } else {
    set cell [get_property $instance ref_name]
  }
  if {[get_property $pin direction] eq "input" && $previous ne ""} {
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    lassign [db_pin_xy $previous] x0 y0
    lassign [db_pin_xy $pin] x1 y1
    set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set load [format %.1f [expr {[$sta_net capacitance $scene max] * 1e15}]]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    puts "  net [$net getName]: distance $distance um, [wire_of $net $sta_net], load $load fF, fanout $fanout, delay $delay"
  }
  puts [format "%-8s %-60s %-22s %s arrival %.3f" [get_property $pin direction] [get_full_name $pin] $cell [place_of $pin] $arrival]
  set previous $pin
  set previous_arrival $arrival
}
