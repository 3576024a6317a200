# The worst setup paths of a database at the slow corner, grouped by the units of their start and end
# points, with the straight distance and the estimated wire of each path. Run with openroad from the
# repository with the flow's environment and REPORT_DB set; REPORT_SPEF (without the corner suffix)
# times a routed database by its extraction, else the global routes saved in the database are used.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
read_libraries {slow fast}
read_db $::env(REPORT_DB)
set_flow_options
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_extracted_parasitics $::env(REPORT_SPEF) {}
  set source extraction
} else {
  estimate_parasitics -global_routing
  set source global_route
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_pixel_path\.(u_\w+)(\.u_\w+)?} $name -> unit sub]} {
    if {$unit eq "u_solver" && [regexp {^u_pixel_path\.u_solver\.(u_iteration_\d+|g_\w+\[\d+\])} $name -> part]} {
      return "solver.$part"
    }
    return [string range $unit 2 end]
  }
  if {[regexp {^(u_\w+?)[\.\[/]} $name -> unit]} {
    return [string range $unit 2 end]
  }
  return port
}

proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  lassign [$iterm getAvgXY] ok x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 50}]
set paths [find_timing_paths -corner slow -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set wire 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set here [location $pin]
    if {[llength $previous] && [llength $here]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set from [location $start]
  set to [location $end]
  set distance [expr {[llength $from] && [llength $to] ? abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) : 0}]
  lappend rows [list [unit_of $start] [unit_of $end] $slack $distance $wire [get_full_name $start] [get_full_name $end]]
}

set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$count - 1}]]
set handle [open $::env(REPORT_OUT) w]
puts $handle "source $source, $count worst setup endpoints at slow"
puts $handle [format "%-22s %-22s %6s %9s %9s %9s" from to paths worst "dist um" "wire um"]
set groups {}
foreach row $rows {
  dict lappend groups [lrange $row 0 1] $row
}
foreach key [dict keys $groups] {
  set members [dict get $groups $key]
  set worst [tcl::mathfunc::min {*}[lmap row $members { lindex $row 2 }]]
  set distance [expr {[tcl::mathop::+ {*}[lmap row $members { lindex $row 3 }]] / [llength $members]}]
  set wire [expr {[tcl::mathop::+ {*}[lmap row $members { lindex $row 4 }]] / [llength $members]}]
  puts $handle [format "%-22s %-22s %6d %9.3f %9.0f %9.0f" {*}$key [llength $members] $worst $distance $wire]
}
puts $handle ""
foreach row $rows {
  puts $handle [format "%8.3f %6.0f %6.0f  %s -> %s" [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 6]]
}
close $handle
