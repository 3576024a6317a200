source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

open_stage 6_resize

# The global placer leaves a few cells under the channels' soft blockages. Their legal place lies at a
# channel mouth, beyond the legalizer's default reach.
adopt_cells

# spare clusters on their grid points and beside the logic they serve, then fixed where legalized
set spare_places [spare_place]
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt
spare_fix
spare_report $reports/spare_cells.txt $spare_places

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place
