source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

open_stage 6_resize

# The global placer leaves a few cells under the channels' soft blockages. Their legal place lies at a
# channel mouth, beyond the legalizer's default reach.
adopt_cells

# A reset synchronizer far from its release counter moves beside it. Its flops' only other pins are on
# the port's reset net, so the global placer pulls them to the west edge, and the OCLK synchronizer ended
# 1.6 mm from every OCLK leaf, with 236 ps of clock slew at its pins against a limit of 150 ps.
set block [ord::get_db_block]
foreach domain {pclk mclk oclk rclk} {
  set anchor [$block findInst u_${domain}_reset.release_q]
  if {$anchor eq "NULL"} {
    error "no release flop u_${domain}_reset.release_q"
  }
  lassign [$anchor getLocation] x y
  foreach stage {meta sync} {
    set inst [$block findInst u_${domain}_reset.u_reset_sync.$stage]
    if {$inst eq "NULL"} {
      error "no synchronizer flop u_${domain}_reset.u_reset_sync.$stage"
    }
    lassign [$inst getLocation] sync_x sync_y
    if {abs($sync_x - $x) + abs($sync_y - $y) > [ord::microns_to_dbu 200.0]} {
      puts "reset synchronizer u_${domain}_reset.u_reset_sync.$stage moves beside u_${domain}_reset.release_q"
      $inst setLocation $x $y
    }
  }
}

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
