source $::env(FLOW_SCRIPTS)/setup.tcl

# A round that left sign-off's figures worse is not kept: its input goes on as its output and as the
# final database.
read_db $flow_dir/$::env(FLOW_ECO_IN).odb
rename_clashing_nets
save_stage $::env(FLOW_ECO_OUT)
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
