source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 5_global_place
estimate_parasitics -placement

# Ports get a buffer each. buffer_ports skips inputs under case analysis, so the test inputs get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_name ${port}_port_buffer
}

# one tie cell for each constant input, next to it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# reset release trees before repair, which would buffer their nets by fanout alone
source $::env(FLOW_SCRIPTS)/reset_tree.tcl

without_fences { repair_design }
estimate_parasitics -placement
without_fences { repair_timing -setup -repair_tns 100 }

# Their nets must not stay dont_touch, because odb refuses the antenna diodes that global routing connects
# to them (ODB-0373). Every later repair holds the trees for its own duration (without_fences).
foreach net $reset_tree_nets {
  $net setDoNotTouch 0
}

report_stage 6_resize
save_stage 6_resize
