# units: kohm/um, pF/um and kohm

# corner scaling of capacitance
set rc_scale {slow 1.12 typ 1.0 typical 1.0 fast 0.88}

# Capacitance is what extraction gives per micron of routed wire at this design's track occupancy, which
# is above the rules' single-pattern figure. Metal1 and the top metals carry no signal routes.
set rc_layers {
  Metal1    6.875e-4 4.28e-5
  Metal2    4.40e-4  1.495e-4
  Metal3    4.40e-4  1.610e-4
  Metal4    4.40e-4  1.551e-4
  Metal5    4.40e-4  1.794e-4
  TopMetal1 1.098e-5 8.24e-5
  TopMetal2 5.50e-6  5.01e-5
}
set rc_vias {Cont 22.0e-3 Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

# Placement has no vias, so its resistance is extraction's total per micron of routed wire, vias included.
set rc_wires {
  signal {1.14e-3 1.742e-4 1.14e-3 1.518e-4}
  clock  {1.40e-3 1.736e-4 1.40e-3 1.336e-4}
}

# Corners are set one by one so that no command without -corner writes the database's own layer values,
# which extraction of the same session would read back.
foreach corner [sta::scenes] {
  if {![dict exists $rc_scale $corner]} {
    error "rc.tcl: no capacitance scaling for corner $corner"
  }
  set scale [dict get $rc_scale $corner]

  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $rc_vias {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  foreach {kind values} $rc_wires {
    lassign $values h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -$kind -corner $corner \
      -h_resistance $h_resistance -h_capacitance [expr {$h_capacitance * $scale}] \
      -v_resistance $v_resistance -v_capacitance [expr {$v_capacitance * $scale}]
  }
}
