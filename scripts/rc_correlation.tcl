# usage: RC_SOURCE=extraction|estimate RC_DB=odb RC_PINS=file RC_OUT=file [RC_STOCK=1] [RC_SPEF=stem]
#   [RC_CHECK=hold [RC_MODE=func|shift]] openroad -no_init -exit scripts/rc_correlation.tcl
# An extraction is read onto final.odb or another database whose nets are renamed apart from the cells.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

set check [expr {[info exists ::env(RC_CHECK)] ? $::env(RC_CHECK) : "setup"}]
set mode [expr {[info exists ::env(RC_MODE)] ? $::env(RC_MODE) : "func"}]
if {$check ni {setup hold} || $mode ni {func shift}} {
  error "RC_CHECK must be setup or hold and RC_MODE func or shift"
}

# hold is judged at every corner that sign-off times
read_libraries [expr {$check eq "hold" ? {slow typ fast} : {slow fast}}]
read_db $::env(RC_DB)
set_flow_options
set label calibrated
if {[info exists ::env(RC_STOCK)] && $::env(RC_STOCK)} {
  # setRC.tcl sets every corner alike and replaces what rc.tcl set
  source $platform/setRC.tcl
  set label stock
}

# A port budget counts from the register whose clock arrival is nearest the mean when the SDC is read, and
# sign-off reads it after the parasitics. Hold reads it there too, since port paths are among its worst.
proc read_constraints {} {
  read_sdc [expr {$::mode eq "shift" ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]
  set_propagated_clock [all_clocks]
}
if {$check eq "setup"} {
  read_constraints
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc endpoint_slack {pin {corner slow} {delay max}} {
  set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $delay path to $pin at $corner"
  }
  return [get_property $path slack]
}

proc worst_slack {{corner slow} {delay max}} {
  return [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack]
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
  if {$::check eq "setup"} {
    puts $handle [list $source worst [worst_slack]]
  } else {
    foreach corner $::corners {
      puts $handle [list $source worst_hold $corner [worst_slack $corner min]]
    }
  }
  foreach {kind corner pin} $::items {
    switch $kind {
      slack { set value [endpoint_slack $pin] }
      hold { set value [endpoint_slack $pin $corner min] }
      slew { set value [pin_slew $pin $corner] }
      load { set value [pin_load $pin $corner] }
    }
    puts $handle [list $source $kind $corner $pin $value]
  }
}

set out [open $::env(RC_OUT) w]
if {$::env(RC_SOURCE) eq "extraction"} {
  # a clock trunk net named like its buffer loses its extracted network (STA-1652)
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      error "net [$net getName] is named like a cell, so its extraction cannot be read: use final.odb"
    }
  }
  read_extracted_parasitics $::env(RC_SPEF) {}
  if {$check eq "hold"} {
    read_constraints
    read_extracted_parasitics $::env(RC_SPEF) {}
  }

  # the 100 worst hold endpoints of each path group at each corner
  set items {}
  if {$check eq "hold"} {
    foreach corner $::corners {
      foreach path [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
        lappend items hold $corner [get_full_name [get_property $path endpoint]]
      }
    }
  }

  # the 100 worst setup endpoints of each path group at slow, and every slew and load violator
  if {$check eq "setup"} {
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
  if {$check eq "hold"} {
    estimate_parasitics -global_routing
    read_constraints
    estimate_parasitics -global_routing
    write_values $out "global_route $label"
  } else {
    estimate_parasitics -placement
    write_values $out "placement $label"
    estimate_parasitics -global_routing
    write_values $out "global_route $label"
  }
}
close $out
