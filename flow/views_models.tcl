source $::env(FLOW_SCRIPTS)/views_setup.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)
set model $views_dir/lib/[expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}].lib
read_liberty $model

# a top level around the model, with the ports of the logic netlist
set names {}
set declarations {}
foreach line [split [read_text $views_dir/$design.v] \n] {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> - - name]} {
    lappend names $name
    lappend declarations "  [string trim $line]"
  }
}
set top ${design}_model
set connections [join [lmap name $names { format "    .%s(%s)" $name $name }] ",\n"]
set wrapper $::env(FLOW_DIR)/${top}_${mode}_$corner.v
write_text $wrapper "module $top ([join $names {, }]);\n[join $declarations \n]\n  $design model (\n$connections\n  );\nendmodule\n"
read_verilog $wrapper
link_design $top

# clocks as in the mode, the arcs' own clock insertion propagated
set clock_lines {}
foreach line [split [read_text $views_dir/sdc/${design}_${mode}_$corner.sdc] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock)\s} $line]} {
    lappend clock_lines $line
  }
}
set clock_sdc $::env(FLOW_DIR)/${top}_${mode}_$corner.sdc
write_text $clock_sdc [join $clock_lines \n]
read_sdc $clock_sdc

# an output register's clock to output and an input's setup, as the timer sees them
set probes [dict get {
  func {oclk drv_valid pclk pix_valid}
  shift {scan_clk scan_out[0] scan_clk scan_in[0]}
} $mode]
lassign $probes output_clock output_port input_clock input_port
set_input_delay 0 -clock $input_clock [get_ports $input_port]
set_output_delay 0 -clock $output_clock [get_ports $output_port]
set_load 0.020 [get_ports $output_port]

# arcs by role
set roles {}
foreach arcs [[sta::find_liberty_cell $design] timing_arc_sets] {
  dict incr roles [string map {" " _} [$arcs role]]
}
set lines {}
dict for {role count} $roles {
  lappend lines "$corner arcs $role $count"
}

foreach {name role from to} [list clock_to_output {Reg Clk to Q} $output_clock $output_port setup_time setup $input_clock $input_port] {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins model/$from] -to [get_pins model/$to]] {
    if {[$edge role] ne $role} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      lappend delays {*}[$edge arc_delays $arc]
    }
  }
  if {![llength $delays]} {
    error "$model: no $role arc from $from to $to"
  }
  lappend lines [format "%s %s %s %s max %.6f" $corner $name $from $to [expr {[tcl::mathfunc::max {*}$delays] * 1e9}]]
}
report_edges -from [get_pins model/$output_clock] -to [get_pins model/$output_port]
report_edges -from [get_pins model/$input_clock] -to [get_pins model/$input_port]

report_checks -path_delay min_max -from [get_ports $input_port] -digits 4
report_checks -path_delay max -to [get_ports $output_port] -digits 4
write_text $figures "[join $lines \n]\n"
puts [join $lines \n]
