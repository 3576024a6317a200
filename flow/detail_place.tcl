source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 6_resize

# The global placer leaves a few cells under the channels' soft blockages. Their legal place lies at a
# channel mouth, beyond the legalizer's default reach.
adopt_cells
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place
