set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

# A database against its own extraction, in one mode at one corner. Sign-off chooses the reference
# register of each port budget at each corner in a session of its own. A session of several corners
# chooses one register for all of them, which moved port slack by up to 0.011 ns on the release 1.3
# database.
set mode $::env(FLOW_REPORT_MODE)
set corner $::env(FLOW_REPORT_CORNER)
set database $::env(FLOW_REPORT_DB)
read_libraries $corner
read_db $flow_dir/$database.odb
set_flow_options
read_extracted_parasitics $flow_dir/$database {}
read_constraints [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}] {read_extracted_parasitics $flow_dir/$database {}}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "$clock budgets count from $pin"
}

# worst slack and electrical violators
set handle [open $reports/$::env(FLOW_REPORT_FILE) a]
set slacks {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}
puts $handle "$mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"
puts $handle "$mode $corner slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
close $handle

# port paths by group, each endpoint by its worst path as sign-off lists them
proc port_group {name} {
  foreach {group pattern} {pix pix_* drv drv_* stream rd_* stream wr_* reg reg_* scan scan_* reset *_rst_n} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

set handle [open $reports/[file rootname $::env(FLOW_REPORT_FILE)]_ports.txt a]
foreach delay {max min} check {setup hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    if {[$pin is_top_level_port]} {
      set port [get_full_name $pin]
    } elseif {[$start is_top_level_port]} {
      set port [get_full_name $start]
    } else {
      continue
    }
    set slack [$end slack]
    foreach group [list [port_group $port] all] {
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $port [get_full_name $pin]]
      }
    }
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack port pin
    puts $handle [format "%s %s %s %s %.4f %s %s" $mode $corner $group $check [sta::time_sta_ui $slack] $port $pin]
  }
}
close $handle
