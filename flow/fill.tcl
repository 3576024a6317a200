set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 11_detail_route

# plain fill only: the decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_fill.txt
save_stage 12_fill
