set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# Slew and load of the nets behind given pins, at one stage of the flow, for the records of the
# electrical misses. ELECTRICAL_PARASITICS is placement, global_routing, or the path of an extraction
# without its corner suffix.
read_libraries
read_db $::env(ELECTRICAL_DB)
set_flow_options
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set parasitics $::env(ELECTRICAL_PARASITICS)
if {$parasitics in {placement global_routing}} {
  if {$parasitics eq "global_routing"} {
    set_route_adjustments
    global_route -start_incremental
  }
  estimate_parasitics -$parasitics
} else {
  read_extracted_parasitics $parasitics {}
}
set block [ord::get_db_block]

# the unit of a cell: its own name's first level, else that of the nearest named cell around it
proc unit_of {inst} {
  set seen [dict create [$inst getName] 1]
  set level [list $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach cell $level {
      if {[regexp {^(u_[a-z_0-9]+)[./]} [$cell getName] -> unit]} {
        return $unit
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $seen [$neighbour getName]]} {
            dict set seen [$neighbour getName] 1
            lappend next $neighbour
          }
        }
      }
    }
    set level $next
  }
  return "-"
}

proc guide_layers {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    dict incr lengths [[$guide getLayer] getName] [expr {round([ord::dbu_to_microns $span])}]
  }
  return [join [lmap {layer length} $lengths { expr {"$layer:$length"} }] ","]
}

# every signal net's load and worst pin slew at slow, for the correlation of estimate and extraction
if {$::env(ELECTRICAL_PINS) eq "all"} {
  set slow [sta::find_scene slow]
  set out [open $::env(ELECTRICAL_OUT) w]
  puts $out "net load_pf slew_ns"
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $out [format "%s %.4f %.3f" [get_full_name $net] [expr {[$net capacitance $slow max] * 1e12}] $slew]
  }
  close $out
  exit
}

set handle [open $::env(ELECTRICAL_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle

set out [open $::env(ELECTRICAL_OUT) w]
puts $out "pin net driver cell x y loads slew_ns load_pf wire_pf length_um layers driver_unit load_unit"
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    # a flop named by the net that its output drives
    set named [get_nets -quiet [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$named ne ""} {
      set pin [lindex [get_pins -quiet -of_objects $named -filter "direction == output"] 0]
    }
  }
  if {$pin eq ""} {
    puts $out "$name missing"
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set driver_name [get_full_name [lindex [get_ports -of_objects $net] 0]]
    set cell port
    set x -
    set y -
    set driver_unit port
  } else {
    set driver_name [get_full_name $driver]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set x [format %.0f [ord::dbu_to_microns $x]]
    set y [format %.0f [ord::dbu_to_microns $y]]
    set driver_unit [unit_of $inst]
  }
  set pin_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set loads [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
  set layers [guide_layers $db_net]
  set length [tcl::mathop::+ 0 {*}[lmap entry [split $layers ,] { lindex [split $entry :] 1 }]]
  set slow [sta::find_scene slow]
  set total [format %.4f [expr {[$net capacitance $slow max] * 1e12}]]
  set wire_cap [format %.4f [expr {[sta::Net_wire_capacitance $net $slow max] * 1e12}]]
  set slew [format %.3f [get_property $pin slew_max]]
  puts $out [list $name [get_full_name $net] $driver_name $cell $x $y $loads $slew $total $wire_cap $length \
    [expr {$layers eq "" ? "-" : $layers}] $driver_unit [unit_of $pin_inst]]
}
close $out
