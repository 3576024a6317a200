source $::env(FLOW_SCRIPTS)/views_setup.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)

# the hand-off views alone: logic netlist, the corner's SPEF and the mode's standalone SDC
read_corner_libraries $corner
read_verilog $views_dir/$design.v
link_design $design
read_sdc $views_dir/sdc/${design}_${mode}_$corner.sdc
read_spef [corner_spef $corner]

# Drivers with no load have no parasitics and are left alone. A loaded net without them fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "unannotated loaded net [get_full_name $net]"
      incr loaded
    }
  }
}

# worst and total negative slack per check role, over every endpoint
set lines [list "$mode $corner annotation unannotated_drivers $unannotated loaded_unannotated $loaded partially_unannotated $partial"]
foreach side {max min} {
  set worst {}
  set total {}
  set count {}
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    set slack [$end slack]
    dict incr count $role
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
    if {$slack < 0} {
      dict set total $role [expr {[dict exists $total $role] ? [dict get $total $role] + $slack : $slack}]
      dict incr failing $role
    }
  }
  foreach role [lsort [dict keys $count]] {
    set tns [expr {[dict exists $total $role] ? [dict get $total $role] : 0.0}]
    set misses [expr {[dict exists $failing $role] ? [dict get $failing $role] : 0}]
    lappend lines [format "%s %s %s wns %.6f tns %.6f endpoints %d failing %d" $mode $corner $role \
      [expr {[dict get $worst $role] * 1e9}] [expr {$tns * 1e9}] [dict get $count $role] $misses]
  }
}
write_text $figures "[join $lines \n]\n"
puts [join $lines \n]

report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
