source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 6_resize

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place
