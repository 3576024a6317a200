# usage: RC_SOURCE=extraction|estimate RC_DB=odb RC_PINS=file RC_OUT=file [RC_STOCK=1] [RC_SPEF=stem]
#   openroad -no_init -exit scripts/rc_correlation.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

read_libraries {slow fast}
read_db $::env(RC_DB)
set_flow_options
set label calibrated
if {[info exists ::env(RC_STOCK)] && $::env(RC_STOCK)} {
  # setRC.tcl sets every corner alike and replaces what rc.tcl set
  source $platform/setRC.tcl
  set label stock
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -corner slow -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no setup path to $pin"
  }
  return [get_property $path slack]
}

proc worst_slack {} {
  return [get_property [lindex [find_timing_paths -corner slow -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
}

# worst of rise and fall at the corner, in ns
proc pin_slew {pin corner} {
  set text [capture {report_slews -scenes $corner -digits 5 $pin}]
  set worst ""
  foreach {all value} [regexp -all -inline {\m([0-9]+\.[0-9]+)\M} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no slew for $pin at $corner: $text"
  }
  return $worst
}

proc pin_load {pin corner} {
  set net [get_nets -of_objects [get_pins $pin]]
  set text [capture {report_net -scene $corner -digits 6 [get_full_name $net]}]
  # a range of pin capacitance is kept as printed, low-high
  if {![regexp {Total capacitance:\s*(\S+)} $text -> load]} {
    error "no load for $pin at $corner: $text"
  }
  return $load
}

proc write_values {handle source} {
  puts $handle [list $source worst [worst_slack]]
  foreach {kind corner pin} $::items {
    switch $kind {
      slack { set value [endpoint_slack $pin] }
      slew { set value [pin_slew $pin $corner] }
      load { set value [pin_load $pin $corner] }
    }
    puts $handle [list $source $kind $corner $pin $value]
  }
}

set out [open $::env(RC_OUT) w]
if {$::env(RC_SOURCE) eq "extraction"} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(RC_SPEF)_$corner.spef
  }

  # the 100 worst setup endpoints of each path group at slow, and every slew and load violator
  set items {}
  foreach path [find_timing_paths -corner slow -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    lappend items slack slow [get_full_name [get_property $path endpoint]]
  }
  foreach corner $::corners {
    set text [capture {report_check_types -scenes $corner -max_slew -max_capacitance -violators -verbose}]
    foreach line [split $text \n] {
      regexp {^Pin (\S+)} $line -> pin
      if {[regexp {^max slew} $line]} {
        set kind slew
      } elseif {[regexp {^max capacitance} $line]} {
        set kind load
      } elseif {[regexp {\(VIOLATED\)} $line]} {
        lappend items $kind $corner $pin
      }
    }
  }
  set handle [open $::env(RC_PINS) w]
  puts $handle $items
  close $handle
  set ::items $items
  write_values $out extraction
} else {
  set handle [open $::env(RC_PINS)]
  set ::items [read $handle]
  close $handle
  estimate_parasitics -placement
  write_values $out "placement $label"
  estimate_parasitics -global_routing
  write_values $out "global_route $label"
}
close $out
