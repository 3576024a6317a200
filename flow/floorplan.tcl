source $::env(FLOW_SCRIPTS)/setup.tcl

read_physical
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $design
read_sdc $::env(FLOW_SDC)

# notched outline, fixed at RTL freeze: 1.6:1, sized so that the placed cells and SRAMs of the frozen
# RTL fill 53 % of the notched core; the serializer of the transmitter takes the southeast corner,
# a third of the width and 40 % of the height
set die_width 2350.08
set die_height 1468.8
set notch_x 1566.72
set notch_y 587.52
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]

# core edges on the site grid (0.48 um) and on whole rows (3.78 um)
set core_outline [list 10.08 11.34 [expr {$notch_x - 10.08}] 11.34 [expr {$notch_x - 10.08}] 597.24 \
  [expr {$die_width - 10.08}] 597.24 [expr {$die_width - 10.08}] 1455.3 10.08 1455.3]
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

# Tracks follow the cell grid (0.48 um sites, 3.78 um rows). The kit's own pitches miss it on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_flow_options

# spare cells and revision ties stay as the rtl has them
source $::env(FLOW_SCRIPTS)/spares.tcl
spare_keep

# synthesis buffers go, repair rebuilds what the placement needs
remove_buffers

# sram strips
set block [ord::get_db_block]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set channel 120.0

proc find_sram {name} {
  global block sram_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match *$name.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $sram_master match $name"
  }
  return [lindex $found 0]
}

proc place_strip {name x y orientation} {
  set inst [find_sram $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Both strips of a pair face their pins, on the bottom edge of the macro, into the channel between them.
proc place_pair {lower upper x y} {
  global sram_height channel
  place_strip $lower $x $y MX
  place_strip $upper $x [expr {$y + $sram_height + $channel}] R0
}

place_pair u_line_ram_0 u_line_ram_1 60.0 190.0
place_pair u_line_ram_2 u_line_ram_3 60.0 [expr {946.0 - 2 * $sram_height - $channel}]
place_pair u_fetch_ram_0 u_fetch_ram_1 60.0 986.0
place_pair u_wb_ram_0 u_wb_ram_1 1545.12 986.0

# halos: rows end 20 um short of every strip
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages keep the global placer out of the channel mouths, so that the wires into each channel
# find room. The writeback pair opens to the west, the others to the east.
proc block_mouth {lower side} {
  global channel halo
  set box [[find_sram $lower] getBBox]
  set bottom [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  set top [expr {$bottom + $channel - 2 * $halo}]
  if {$side eq "east"} {
    set edge [ord::dbu_to_microns [$box xMax]]
    create_blockage -region [list $edge $bottom [expr {$edge + $halo}] $top] -soft
  } else {
    set edge [ord::dbu_to_microns [$box xMin]]
    create_blockage -region [list [expr {$edge - $halo}] $bottom $edge $top] -soft
  }
}
block_mouth u_line_ram_0 east
block_mouth u_line_ram_2 east
block_mouth u_fetch_ram_0 east
block_mouth u_wb_ram_0 west

# Pins are drawn directly: the pin placer cannot work on a notched outline. Horizontal edges take Metal2,
# vertical edges Metal3, each pin centered on a track.
set pin_width 0.2
set pin_length 1.0

proc edge_pin {name side position} {
  global block pin_width pin_length
  set tech [ord::get_db_tech]
  set half [expr {$pin_width / 2}]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign $position along edge
  switch $side {
    west   { set layer Metal3; set box [list $edge [expr {$along - $half}] [expr {$edge + $pin_length}] [expr {$along + $half}]] }
    east   { set layer Metal3; set box [list [expr {$edge - $pin_length}] [expr {$along - $half}] $edge [expr {$along + $half}]] }
    south  { set layer Metal2; set box [list [expr {$along - $half}] $edge [expr {$along + $half}] [expr {$edge + $pin_length}]] }
    north  { set layer Metal2; set box [list [expr {$along - $half}] [expr {$edge - $pin_length}] [expr {$along + $half}] $edge] }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value $box { ord::microns_to_dbu $value }]
  $pin setPlacementStatus FIRM
}

# Ports of a group are spread evenly from one end of the span to the other, snapped to the track pitch
# of the edge's layer.
proc place_group {ports side edge from to} {
  set pitch [expr {$side in {west east} ? 0.42 : 0.48}]
  set count [llength $ports]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    edge_pin $port $side [list $along $edge]
    incr index
  }
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: pixel input level with the line-buffer channels, which lead its wires to the filter at their
# mouths; clocks and resets in the gap
# above them, scan beside the fetch pair
place_group [concat pix_valid pix_line_start pix_frame_start [bus pix_rgb 30]] west 0 320 815
place_group {pclk_rst_n pclk oclk_rst_n oclk mclk_rst_n mclk rclk_rst_n rclk scan_clk} west 0 950 982
place_group [concat scan_mode scan_en [bus scan_in 8] [bus scan_out 8]] west 0 1000 1340

# north band between the fetch and writeback pairs
place_group [concat rd_valid rd_ready rd_first [bus rd_data 64]] north $die_height 860 1200
place_group [concat wr_valid wr_ready wr_first [bus wr_data 64]] north $die_height 1210 1530

# south band under the register port
place_group [concat reg_req reg_ack reg_write reg_err reg_irq [bus reg_addr 8] [bus reg_wdata 16] [bus reg_rdata 16]] south 0 890 1490

# inner edges of the notch, close to its corner where the output FIFO sits
place_group [concat drv_valid drv_ready drv_line_start drv_frame_start [bus drv_data 20]] east $notch_x 577 477
place_group [bus drv_data 20 20] south $notch_y 1577 1677

save_stage 2_floorplan
