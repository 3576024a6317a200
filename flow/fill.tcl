set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 11_detail_route

# plain fill only: the decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_fill.txt

# The ECO round extracts this database. With the trunk nets still named like their buffers, the timer
# read their extracted nodes as the buffers' pins (STA-1652) and lost most of their load.
rename_clashing_nets
save_stage 12_fill
