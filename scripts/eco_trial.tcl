source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

read_libraries {slow}
read_db $flow_dir/start.odb
set_flow_options
set block [ord::get_db_block]
set edits $::env(ECO_TRIAL_EDITS)
set fanout_limit 8
set named {}
set notes {}

proc trial_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco trial: instance $name is missing"
  }
  return $inst
}

proc trial_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco trial: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_distance {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [is_tie [$driver getInst]]}]
}

proc expect_tie {iterm} {
  if {![tie_driven $iterm]} {
    error "eco trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a tie cell"
  }
}

# Spare cells and ties are dont_touch, which odb enforces on every edit, so the mark is lifted for the edit
# and put back after it.
proc move_pin {iterm net} {
  global named notes
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    dict set named [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set named [$net getName] 1
  lappend notes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# the nearest of the candidate nets to a pin, by the place of each net's driver
proc nearest_net {iterm nets} {
  set best NULL
  foreach net $nets {
    set distance [pin_distance $iterm [net_driver $net]]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco trial: no candidate net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $best
}

proc with_free_slot {nets} {
  set free {}
  foreach net $nets {
    if {[llength [net_loads $net]] < $::fanout_limit} {
      lappend free $net
    }
  }
  return $free
}

# RCLK leaf nets: clock nets that a buffer drives, whose loads are all register clock pins, and whose
# buffers lead back to a net of the RCLK root
proc rclk_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set loads [net_loads $net]
    set registers 0
    foreach iterm $loads {
      incr registers [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
    }
    if {$registers == 0 || $registers != [llength $loads]} {
      continue
    }
    set root $net
    while {[set driver [net_driver $root]] ne "NULL" && [is_buffer [$driver getInst]]} {
      set root [[trial_pin [$driver getInst] A] getNet]
    }
    if {[string match -nocase *rclk* [$root getName]]} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "eco trial: no RCLK clock leaf found"
  }
  return $leaves
}

# Nets of a reset tree below its stage flop that reach an asynchronous pin. The walk passes buffers and at
# most two other gates (the scan hold and a far domain's release), as the reset tree's own walk does.
proc reset_leaves {stage} {
  set leaves {}
  set pending [list [[trial_pin [trial_inst $stage] Q] getNet] 2]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net budget]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set asynchronous 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set asynchronous 1
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set cost [expr {[is_buffer $inst] ? 0 : 1}]
      set output [output_net $inst]
      if {$cost <= $budget && $output ne "NULL"} {
        lappend pending $output [expr {$budget - $cost}]
      }
    }
    if {$asynchronous} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "eco trial: the reset tree of $stage reaches no asynchronous pin"
  }
  return $leaves
}

# register port nets: the outputs of its registers
proc register_port_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_register_port.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "eco trial: no register port register found"
  }
  return $nets
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc without {nets net} {
  return [lsearch -all -inline -not -exact $nets $net]
}

# the spare cells beside the register port and revision bit 0
proc spare_edits {} {
  set cluster u_spare_rclk_0
  set flop [trial_inst $cluster.u_flop_0]
  set gate [trial_inst $cluster.u_nand2]
  set clock [trial_pin $flop CLK]
  set reset [trial_pin $flop RESET_B]
  set data [trial_pin $flop D]
  set input [trial_pin $gate A]
  set output [trial_pin $gate Y]
  foreach iterm [list $clock $reset $data $input] {
    expect_tie $iterm
  }

  move_pin $clock [nearest_net $clock [with_free_slot [rclk_leaves]]]
  move_pin $reset [nearest_net $reset [with_free_slot [reset_leaves u_rclk_reset.stage_q]]]

  move_pin $input [nearest_net $input [register_port_nets]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $cluster.nand2_y]
    move_pin $output $net
  }
  move_pin $data $net

  set high [trial_pin [trial_inst u_register_port.u_revision_0.u_high] L_HI]
  set low [trial_pin [trial_inst u_register_port.u_revision_0.u_low] L_LO]
  set bit [$high getNet]
  if {$bit eq "NULL" || ![llength [net_loads $bit]]} {
    error "eco trial: revision bit 0 is not driven by its tie-high"
  }
  set open [$low getNet]
  move_pin $low $bit
  if {$open ne "NULL"} {
    move_pin $high $open
  } else {
    set inst [$high getInst]
    $inst setDoNotTouch 0
    dict set named [$bit getName] 1
    $high disconnect
    $inst setDoNotTouch 1
  }
}

# The same kinds of edit on a database without spare cells: a register port flop moves to another RCLK leaf
# and reset net, the nearest tie-driven input joins a register port net and its cell's output drives the
# flop's D, and the next tie-high load moves to a tie-low.
proc standin_edits {} {
  set block [ord::get_db_block]
  set flop NULL
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match u_register_port.* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set flop $inst
      break
    }
  }
  if {$flop eq "NULL"} {
    error "eco trial: no register port flop with a reset"
  }
  set clock [trial_pin $flop CLK]
  set reset [trial_pin $flop RESET_B]
  set data [trial_pin $flop D]

  move_pin $clock [nearest_net $clock [with_free_slot [without [rclk_leaves] [$clock getNet]]]]
  move_pin $reset [nearest_net $reset [with_free_slot [without [reset_leaves u_rclk_reset.stage_q] [$reset getNet]]]]

  set loads {}
  foreach inst [$block getInsts] {
    if {[is_tie $inst] || [$inst getName] eq [$flop getName] || [output_net $inst] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B} && [tie_driven $iterm]
        && [pin_distance $iterm $data] < [ord::microns_to_dbu 200]} {
        lappend loads [list [pin_distance $iterm $data] $iterm]
      }
    }
  }
  set gate_input NULL
  set tie_high_load NULL
  foreach load [lsort -integer -index 0 $loads] {
    set iterm [lindex $load 1]
    set tie [[[net_driver [$iterm getNet]] getInst] getMaster]
    if {$gate_input eq "NULL"} {
      set gate_input $iterm
    } elseif {$tie_high_load eq "NULL" && [$tie getName] eq "sg13g2_tiehi" && [$iterm getInst] ne [$gate_input getInst]} {
      set tie_high_load $iterm
    }
  }
  if {$tie_high_load eq "NULL"} {
    error "eco trial: no two tie-driven loads near [$flop getName]"
  }
  move_pin $gate_input [nearest_net $gate_input [without [register_port_nets] [[trial_pin $flop Q] getNet]]]
  move_pin $data [output_net [$gate_input getInst]]

  set lows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [[trial_pin $inst L_LO] getNet] ne "NULL"} {
      lappend lows [[trial_pin $inst L_LO] getNet]
    }
  }
  move_pin $tie_high_load [nearest_net $tie_high_load $lows]
}

# wire segments and vias of a net, each as its layer or via followed by its points
proc wire_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $items
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        lappend items "$layer $last $point"
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items "[[$decoder getTechVia] getName] $last"
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items "[[$decoder getVia] getName] $last"
    }
  }
  return $items
}

write_placement_snapshot $flow_dir/eco_trial_snapshot.txt
write_wire_checksums $flow_dir/eco_trial_wires.txt
set_kept_route_adjustments
global_route -start_incremental

switch $edits {
  spare { spare_edits }
  standin { standin_edits }
  default { error "eco trial: ECO_TRIAL_EDITS is spare or standin, not $edits" }
}

lassign [changed_nets $flow_dir/eco_trial_snapshot.txt] changed -
set routed {}
foreach net $changed {
  dict set routed [$net getName] 1
}
if {[lsort [dict keys $routed]] ne [lsort [dict keys $named]]} {
  error "eco trial: the round would route [lsort [dict keys $routed]], the edits named [lsort [dict keys $named]]"
}

set before {}
foreach name [dict keys $named] {
  dict set before $name [wire_items [$block findNet $name]]
}

set handle [open $reports/eco_trial.txt w]
puts $handle "edits $edits on [file normalize $::env(ECO_TRIAL_DB)]"
foreach note $notes {
  puts $handle "  $note"
}
if {[catch {route_changed_nets $flow_dir/eco_trial_snapshot.txt $flow_dir/eco_trial_wires.txt eco_trial $handle} message]} {
  puts $handle $message
  close $handle
  error $message
}

set layers {}
set rewired {}
foreach name [dict keys $named] {
  set old [dict get $before $name]
  set new [wire_items [$block findNet $name]]
  foreach item [concat $old $new] {
    if {($item in $old) != ($item in $new)} {
      dict set layers [lindex $item 0] 1
      dict set rewired $name 1
    }
  }
}
puts $handle "nets named [dict size $named]: [lsort [dict keys $named]]"
puts $handle "nets named and rewired [dict size $rewired]: [lsort [dict keys $rewired]]"
puts $handle "layers changed: [lsort [dict keys $layers]]"
close $handle

write_db $flow_dir/eco_trial.odb
write_def $flow_dir/eco_trial.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/eco_trial.v

# sign-off configuration of the trial: the project's own with the trial's files and a [frozen] table
set handle [open signoff/odp_slice.toml]
set text [read $handle]
close $handle
set text [regsub {\[files\].*?\n\n} $text "\[files\]\nsynth = \"[file dirname $::env(ECO_TRIAL_DB)]/1_synth.v\"\nodb = \"$flow_dir/eco_trial.odb\"\ndef = \"$flow_dir/eco_trial.def\"\ngds = \"$flow_dir/eco_trial.gds\"\n\n"]
# A named net that kept its wiring, such as a tie's open net, is no change, and the check refuses an
# exception that matches none.
set names {}
foreach name [lsort [dict keys $rewired]] {
  lappend names "\"[string map {\\ \\\\ \" \\\"} $name]\""
}
append text "
\[frozen\]
start = \"$::env(ECO_TRIAL_DB)\"
# A metal-only change: every cell, fill included, stays where it was, so the base layers and placement
# hold, and the pins, their order and the outline with them. The netlist and the clock tree's sinks are
# what such a change edits, so neither is kept.
keep = \[\"base_layers\", \"placement\", \"pins\", \"pin_order\", \"outline\", \"ports\"\]
# The check holds the layers that it lists. Every metal and via layer is listed, and only the nets that the
# edits name may change on them, so any other net that the router moved fails the check.
layers = \[\"Metal1\", \"Via1\", \"Metal2\", \"Via2\", \"Metal3\", \"Via3\", \"Metal4\", \"Via4\", \"Metal5\", \"TopVia1\", \"TopMetal1\", \"TopVia2\", \"TopMetal2\"\]
except = \[[join $names {, }]\]
reason = \"the nets that the trial's edits name and the round routes again\"
"
set handle [open $flow_dir/eco_trial.toml w]
puts -nonewline $handle $text
close $handle
