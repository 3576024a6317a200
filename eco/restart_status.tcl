# Revision 2 (restart status) on release 1.4's routed database, made on metal alone with the spare cells and
# revision ties that release 1.4 placed. Run by make eco-layout (eco/eco.mk) on a copy of the base database
# whose digests have been compared with release 1.4's. No cell is added, moved, resized or removed: spare
# cells change their connections, new nets are made, and only those nets and the ones cut are routed.
#
# The logic mapped here is the difference between release 1.4's RTL and the RTL of eco/restart_status.patch
# (runs/restart_status.rst gives both): per PCLK and MCLK domain a loss-memory flop and the event capture's
# request on spares beside the domain's reset controller, and the capture, acknowledge, sticky and enable
# flops on spares beside the register port; reg_irq and reg_rdata[5:3] gain terms. Each edit is written to
# reports/eco_restart_status_edits.txt, and sign-off's equivalence check against the resynthesised RTL
# judges the result.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

read_libraries {slow}
read_db $flow_dir/start.odb
set_flow_options
set block [ord::get_db_block]
set fanout_limit 8
set named {}
set edits {}
set used {}

proc eco_error {message} {
  error "eco restart_status: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "instance $name is missing"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A net of the base found by its name, checked against the cell that the base drives it with.
proc find_net {name {masters {}}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "net $name is missing"
  }
  if {[llength $masters]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $masters} {
      eco_error "net $name is not driven by [join $masters { or }]"
    }
  }
  return $net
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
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

proc distance {first second} {
  lassign [pin_location $first] x1 y1
  lassign [pin_location $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# the nearest of the nets to a pin, by the place of each net's driver
proc nearest_net {iterm nets what} {
  set best NULL
  foreach net $nets {
    set d [distance $iterm [net_driver $net]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    eco_error "no $what for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# a net and the nets that buffers repeat it on
proc buffered {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [set out [output_net $inst]] ne "NULL" && $out ni $nets} {
        lappend nets $out
        lappend pending $out
      }
    }
  }
  return $nets
}

# Clock leaves of a domain: nets that a buffer drives, whose loads are all register clock pins, and whose
# buffers lead back to the same net as those of a register of that domain. A clock gate or mux on the way
# ends the walk, so a gated branch is another root.
proc clock_root {net} {
  while {[set driver [net_driver $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[find_pin [$driver getInst] A] getNet]
  }
  return $net
}

proc clock_leaves {register} {
  set root [clock_root [[find_pin [find_inst $register] CLK] getNet]]
  set leaves {}
  foreach net [buffered $root] {
    set loads [net_loads $net]
    set driver [net_driver $net]
    if {![llength $loads] || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set registers 0
    foreach iterm $loads {
      incr registers [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
    }
    if {$registers == [llength $loads]} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    eco_error "no clock leaf in the tree of $register"
  }
  return $leaves
}

# nets of a reset that reach an asynchronous pin: the reset's own net and its buffered repeats
proc reset_leaves {name} {
  set leaves {}
  foreach net [buffered [find_net $name]] {
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend leaves $net
        break
      }
    }
  }
  if {![llength $leaves]} {
    eco_error "reset $name reaches no asynchronous pin"
  }
  return $leaves
}

# Spare cells and ties are dont_touch, which odb enforces on every edit, so the mark is lifted for the edit
# and put back after it.
proc move_pin {iterm net} {
  global named edits
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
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
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  set kind [expr {$old eq "NULL" ? "connected" : ([is_tie_net $old] ? "tie disconnected" : "net cut and joined")}]
  lappend edits [list pin "[$inst getName]/[[$iterm getMTerm] getName]" $kind $from [$net getName]]
}

proc is_tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [is_tie [$driver getInst]]}]
}

proc new_net {name} {
  global edits
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    eco_error "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend edits [list net $name made]
  return $net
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

# An open output pin of a spare cell that lies under or beside another net's Metal2 wire has no room left
# for the via of its new net, and the detailed router did not move such a wire to make room
# (runs/restart_status.rst), so a cell whose output is covered is not taken. Each wire is widened by 0.3 um,
# its half width and the Metal2 spacing, and indexed by 10 um column.
proc wire_over {iterm} {
  global metal2
  if {![info exists metal2]} {
    set metal2 {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach item [wire_items $net] {
        if {[lindex $item 0] ne "Metal2" || [llength $item] != 5} {
          continue
        }
        lassign $item layer x1 y1 x2 y2
        set segment [list [expr {min($x1, $x2) - 300}] [expr {min($y1, $y2) - 300}] \
          [expr {max($x1, $x2) + 300}] [expr {max($y1, $y2) + 300}] [$net getName]]
        for {set column [expr {[lindex $segment 0] / 10000}]} {$column <= [lindex $segment 2] / 10000} {incr column} {
          dict lappend metal2 $column $segment
        }
      }
    }
  }
  # The tie nets of the cell's own inputs are routed again when an input leaves them, so they never block.
  set box [$iterm getBBox]
  set own {}
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin getNet] ne "NULL" && ($pin eq $iterm || [is_tie_net [$pin getNet]])} {
      lappend own [[$pin getNet] getName]
    }
  }
  for {set column [expr {[$box xMin] / 10000}]} {$column <= [$box xMax] / 10000} {incr column} {
    if {![dict exists $metal2 $column]} {
      continue
    }
    foreach segment [dict get $metal2 $column] {
      lassign $segment x1 y1 x2 y2 name
      if {$name ni $own && $x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        if {[is_spare_tie_net $name]} {
          lappend ::covering_ties $name
        } else {
          return $name
        }
      }
    }
  }
  return ""
}

# A spare tie net over a pin is routed again with the change (route_change), so it never blocks.
proc is_spare_tie_net {name} {
  set driver [net_driver [[ord::get_db_block] findNet $name]]
  return [expr {$driver ne "NULL" && [is_tie [$driver getInst]] && [is_spare [[$driver getInst] getName]]}]
}

# why a spare cell cannot be taken, or nothing if it can: every input still on a tie, every output open,
# and the outputs that the role uses (all if none are named) clear of other nets' wires
proc not_free {inst {outputs {}}} {
  if {$inst in [dict values $::used]} {
    return "taken already"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      return "$pin is not on a tie: taken already"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return "$pin drives [$net getName]: taken already"
    }
    if {[$iterm isOutputSignal] && ($outputs eq "" || $pin in $outputs) && [set over [wire_over $iterm]] ne ""} {
      return "$pin under $over"
    }
  }
  return ""
}

proc free_for {outputs inst} {
  return [not_free $inst $outputs]
}

proc is_spare {name} {
  return [expr {[string match u_spare_* $name] || [string match g_spare_grid* $name]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest spare cell of a type to a place, within 400 um, for which a test gives nothing
proc nearest_spare {inst masters test} {
  lassign [center $inst] x y
  set best NULL
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] getName] ni $masters || ![is_spare [$other getName]] || [{*}$test $other] ne ""} {
      continue
    }
    lassign [center $other] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d <= 400000 && ($best eq "NULL" || $d < $best_distance)} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# A spare cell taken for a role. The named cell is taken if it is free; otherwise the nearest free cell of
# its type or of the alternatives given, and the named one is listed as skipped with the reason. A cell is
# never taken twice.
proc take {role name master {alternatives {}} {outputs {}}} {
  global used edits
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    eco_error "$name is [[$inst getMaster] getName], not $master"
  }
  if {![is_spare $name]} {
    eco_error "$name is not a spare cell"
  }
  set reason [not_free $inst $outputs]
  if {$reason ne ""} {
    set other [nearest_spare $inst [list $master {*}$alternatives] [list free_for $outputs]]
    if {$other eq "NULL"} {
      eco_error "$name cannot be taken for $role ($reason), and no free [join [list $master {*}$alternatives] { or }] lies within 400 um"
    }
    lappend edits [list skipped $name $master $role $reason]
    set master [[$other getMaster] getName]
    set inst $other
    set name [$inst getName]
  }
  dict set used $role $inst
  lappend edits [list spare $name $master $role]
  return $inst
}

proc cell {role} {
  global used
  if {![dict exists $used $role]} {
    eco_error "no cell for $role"
  }
  return [dict get $used $role]
}

# the output of a cell taken for a role, on a new net of the given name
proc drive {role pin name} {
  set iterm [find_pin [cell $role] $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_error "[[cell $role] getName]/$pin drives [[$iterm getNet] getName] already"
  }
  set net [new_net $name]
  move_pin $iterm $net
  return $net
}

proc join_pin {role pin net} {
  move_pin [find_pin [cell $role] $pin] $net
}

proc pin_net {role pin} {
  set net [[find_pin [cell $role] $pin] getNet]
  if {$net eq "NULL"} {
    eco_error "[[cell $role] getName]/$pin is open"
  }
  return $net
}

# A cluster's tie-high, its output on a net of its own. If its pin is covered, the nearest tie-high whose net
# exists already or whose pin is clear serves instead.
proc tie_high {cluster} {
  set inst [find_inst $cluster.u_tie_high]
  if {[tie_usable $inst] ne ""} {
    set other [nearest_spare $inst sg13g2_tiehi tie_usable]
    if {$other eq "NULL"} {
      eco_error "$cluster.u_tie_high: [tie_usable $inst], and no other tie-high lies within 400 um"
    }
    lappend ::edits [list skipped [$inst getName] sg13g2_tiehi high [tie_usable $inst]]
    set inst $other
  }
  set iterm [find_pin $inst L_HI]
  if {[set net [$iterm getNet]] ne "NULL"} {
    return $net
  }
  set net [new_net [string map {.u_tie_high .high} [$inst getName]]]
  move_pin $iterm $net
  return $net
}

proc tie_usable {inst} {
  if {![string match *.u_tie_high [$inst getName]]} {
    return "not a spare tie-high"
  }
  # the base leaves a tie-high on a net of its own with no load, which counts as open
  set iterm [find_pin $inst L_HI]
  if {[$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
    return [expr {[llength [net_loads [$iterm getNet]]] < 7 ? "" : "L_HI drives 7 inputs"}]
  }
  if {[set over [wire_over $iterm]] ne ""} {
    return "L_HI under $over"
  }
  return ""
}

# A cluster's scan_mode tap, its output on a net of its own. If its pin is covered, the nearest tap whose net
# exists already or whose pin is clear serves instead.
proc scan_tap {cluster} {
  set inst [find_inst $cluster.u_scan_mode]
  if {[tap_usable $inst] ne ""} {
    set other [nearest_spare $inst [[$inst getMaster] getName] tap_usable]
    if {$other eq "NULL"} {
      eco_error "$cluster.u_scan_mode: [tap_usable $inst], and no other scan_mode tap lies within 400 um"
    }
    lappend ::edits [list skipped [$inst getName] [[$inst getMaster] getName] scan_mode [tap_usable $inst]]
    set inst $other
  }
  set iterm [find_pin $inst X]
  if {[set net [$iterm getNet]] ne "NULL"} {
    return $net
  }
  set net [new_net [string map {.u_scan_mode .scan_mode} [$inst getName]]]
  move_pin $iterm $net
  return $net
}

proc tap_usable {inst} {
  if {![string match *.u_scan_mode [$inst getName]]} {
    return "not a scan_mode tap"
  }
  set input [[find_pin $inst A] getNet]
  if {$input eq "NULL" || $input ni [buffered [find_net scan_mode]]} {
    return "A is not on scan_mode or a buffered repeat of it"
  }
  set iterm [find_pin $inst X]
  if {[$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
    return [expr {[llength [net_loads [$iterm getNet]]] < $::fanout_limit ? "" : "X drives $::fanout_limit inputs"}]
  }
  if {[set over [wire_over $iterm]] ne ""} {
    return "X under $over"
  }
  return ""
}

proc clock_pin {role register} {
  set iterm [find_pin [cell $role] CLK]
  move_pin $iterm [nearest_net $iterm [with_free_slot [clock_leaves $register]] "clock leaf with a free slot"]
}

proc reset_pin {role reset} {
  set iterm [find_pin [cell $role] RESET_B]
  move_pin $iterm [nearest_net $iterm [with_free_slot [reset_leaves $reset]] "leaf of $reset with a free slot"]
}

# --- the source side of one domain: loss memory and the capture's request -----------------------------
# held <= loss | (held & ~released), reset by the port reset; request <= request | (held & released),
# cleared by the port reset or by the acknowledge outside scan mode. The loss is the loss capture's flag,
# capture & ~scan_mode, made from the complement that feeds the capture's inverter and the cluster's own
# scan_mode tap, so that no long scan_mode net is routed again.
proc source_side {domain cluster released port_reset capture ack_far} {
  set c $cluster
  set g $cluster.g_control
  take ${domain}_held $g.u_flop_0 sg13g2_dfrbpq_1 {} Q
  take ${domain}_request $g.u_flop_3 sg13g2_dfrbp_1 {} Q_N
  take ${domain}_loss $c.u_nor2 sg13g2_nor2_1
  take ${domain}_released_n $c.u_inv sg13g2_inv_1
  take ${domain}_held_n $c.u_aoi sg13g2_a21oi_1
  take ${domain}_held_d $g.u_inv_0 sg13g2_inv_1
  take ${domain}_event_n $g.u_nand2 sg13g2_nand2_1
  take ${domain}_request_d $c.u_nand2 sg13g2_nand2_1
  take ${domain}_keep $c.u_mux sg13g2_mux2_1
  take ${domain}_clear $g.u_mux sg13g2_mux2_1
  take ${domain}_request_far $c.u_buf_large sg13g2_buf_4 sg13g2_buf_1

  set released [find_net $released sg13g2_sdfrbpq_1]
  set capture_n [[find_pin [[net_driver [find_net $capture sg13g2_inv_1]] getInst] A] getNet]

  set held [drive ${domain}_held Q ${domain}_loss_held]
  set request_n [drive ${domain}_request Q_N u_${domain}_restart_capture.request_n]
  # the flop's Q, on a net without loads that carries the RTL register's name
  drive ${domain}_request Q u_${domain}_restart_capture.request
  set loss [drive ${domain}_loss Y ${domain}_restart_loss]
  join_pin ${domain}_loss A $capture_n
  join_pin ${domain}_loss B [scan_tap $c]

  set released_n [drive ${domain}_released_n Y ${domain}_released_n]
  join_pin ${domain}_released_n A $released
  set held_n [drive ${domain}_held_n Y ${domain}_loss_held_n]
  join_pin ${domain}_held_n A1 $held
  join_pin ${domain}_held_n A2 $released_n
  join_pin ${domain}_held_n B1 $loss
  set held_d [drive ${domain}_held_d Y ${domain}_loss_held_d]
  join_pin ${domain}_held_d A $held_n
  join_pin ${domain}_held D $held_d
  clock_pin ${domain}_held u_${domain}_reset.release_q
  reset_pin ${domain}_held $port_reset

  set event_n [drive ${domain}_event_n Y ${domain}_restart_n]
  join_pin ${domain}_event_n A $held
  join_pin ${domain}_event_n B $released
  set request_d [drive ${domain}_request_d Y u_${domain}_restart_capture.request_d]
  join_pin ${domain}_request_d A $request_n
  join_pin ${domain}_request_d B $event_n
  join_pin ${domain}_request D $request_d
  clock_pin ${domain}_request u_${domain}_reset.release_q

  # Keep = ~ack_sync | scan_mode, with the acknowledge on the select, whose gate is the largest input of
  # the mux and so carries the long net best against the antenna ratio. clear_n = keep ? port reset : 0
  # (A0 stays on its tie-low).
  set keep [drive ${domain}_keep X u_${domain}_restart_capture.clear_keep]
  join_pin ${domain}_keep S $ack_far
  join_pin ${domain}_keep A1 [tie_high $c]
  join_pin ${domain}_keep A0 [scan_tap $c]
  set iterm [find_pin [cell ${domain}_clear] A0]
  if {![is_tie_net [$iterm getNet]] || [[[net_driver [$iterm getNet]] getInst] getMaster] ne [[find_inst $g.u_tie_low_2] getMaster]} {
    eco_error "[[cell ${domain}_clear] getName]/A0 is not on a tie-low"
  }
  set clear [drive ${domain}_clear X u_${domain}_restart_capture.request_clear_n]
  set iterm [find_pin [cell ${domain}_clear] A1]
  move_pin $iterm [nearest_net $iterm [with_free_slot [reset_leaves $port_reset]] "leaf of $port_reset with a free slot"]
  join_pin ${domain}_clear S $keep
  join_pin ${domain}_request RESET_B $clear

  set near [drive ${domain}_request_far X u_${domain}_restart_capture.request_n_near]
  join_pin ${domain}_request_far A $request_n
  return $near
}

# --- the destination side of one domain: capture, acknowledge and the sticky bit -------------------------
# The capture flop is a reset flop that holds the capture inverted: its D is tied high and its reset is the
# set, ~(request & ~scan_mode), so its only asynchronous pin is that set and Q_N is the capture. The
# acknowledge flops have their resets tied high. The sticky bit: sticky <= event | (sticky & ~clear), with
# clear = write of STATUS & wdata[bit], and event = ack_sync & ~ack_last.
proc destination_side {domain cluster request_far ack_far write_status_n wdata_n sticky_role} {
  set c $cluster
  set g $cluster.g_control
  take ${domain}_capture $g.u_flop_3 sg13g2_dfrbp_1 {} Q_N
  take ${domain}_ack_meta $g.u_flop_0 sg13g2_dfrbpq_1
  take ${domain}_ack_sync $g.u_flop_4 sg13g2_dfrbp_1 sg13g2_dfrbpq_1
  take ${domain}_ack_last $g.u_flop_1 sg13g2_dfrbpq_1
  take $sticky_role $g.u_flop_2 sg13g2_dfrbpq_1
  take ${domain}_set $c.u_mux sg13g2_mux2_1
  take ${domain}_status_event_n $c.u_or2 sg13g2_or2_1
  take ${domain}_sticky_keep_n $g.u_oai sg13g2_o21ai_1
  take ${domain}_sticky_d $c.u_nand2 sg13g2_nand2_1
  take ${domain}_ack_far $c.u_buf_large sg13g2_buf_4 sg13g2_buf_1

  set high [tie_high $c]
  # set_n = ~request | scan_mode, the request on the select as the acknowledge is on the source side
  set set_n [drive ${domain}_set X u_${domain}_restart_capture.capture_set_n]
  join_pin ${domain}_set S $request_far
  join_pin ${domain}_set A1 $high
  join_pin ${domain}_set A0 [scan_tap $c]
  set capture [drive ${domain}_capture Q_N u_${domain}_restart_capture.capture]
  join_pin ${domain}_capture D $high
  join_pin ${domain}_capture RESET_B $set_n
  set meta [drive ${domain}_ack_meta Q u_${domain}_restart_capture.ack_meta]
  join_pin ${domain}_ack_meta D $capture
  set sync [drive ${domain}_ack_sync Q u_${domain}_restart_capture.ack_sync]
  # a dfrbpq_1 taken for want of a free dfrbp_1 has no Q_N, and an inverter gives it
  if {[[[cell ${domain}_ack_sync] getMaster] getName] eq "sg13g2_dfrbp_1"} {
    set sync_n [drive ${domain}_ack_sync Q_N u_${domain}_restart_capture.ack_sync_n]
  } else {
    take ${domain}_ack_sync_n $c.u_inv sg13g2_inv_1
    set sync_n [drive ${domain}_ack_sync_n Y u_${domain}_restart_capture.ack_sync_n]
    join_pin ${domain}_ack_sync_n A $sync
  }
  join_pin ${domain}_ack_sync D $meta
  set last [drive ${domain}_ack_last Q u_${domain}_restart_capture.ack_last]
  join_pin ${domain}_ack_last D $sync
  foreach role [list ${domain}_capture ${domain}_ack_meta ${domain}_ack_sync ${domain}_ack_last] {
    clock_pin $role {u_register_port.sticky\[0\]}
  }
  foreach role [list ${domain}_ack_meta ${domain}_ack_sync ${domain}_ack_last] {
    join_pin $role RESET_B $high
  }

  set event_n [drive ${domain}_status_event_n X ${domain}_restart_status_n]
  join_pin ${domain}_status_event_n A $sync_n
  join_pin ${domain}_status_event_n B $last

  # Each new register's output net takes the RTL's name for it (sticky[3] and [4] for the restart bits), so
  # that sign-off's check against the RTL pairs the spare flop with its register (rev2-dev-1 and the trials
  # rev2-rtl-1 and rev2-rtl-2).
  set sticky [drive $sticky_role Q [dict get {pclk {u_register_port.sticky\[3\]} mclk {u_register_port.sticky\[4\]}} $domain]]
  set keep_n [drive ${domain}_sticky_keep_n Y u_register_port.${domain}_restarted_keep_n]
  join_pin ${domain}_sticky_keep_n A1 $write_status_n
  join_pin ${domain}_sticky_keep_n A2 $wdata_n
  join_pin ${domain}_sticky_keep_n B1 $sticky
  set sticky_d [drive ${domain}_sticky_d Y u_register_port.${domain}_restarted_d]
  join_pin ${domain}_sticky_d A $event_n
  join_pin ${domain}_sticky_d B $keep_n
  join_pin $sticky_role D $sticky_d
  clock_pin $sticky_role {u_register_port.sticky\[0\]}
  reset_pin $sticky_role rclk_stage_rst_n

  set ack_near [drive ${domain}_ack_far X u_${domain}_restart_capture.ack_sync_n_near]
  join_pin ${domain}_ack_far A $sync_n
  repeater ${domain}_ack_repeater [cell ${domain}_ack_far] [cell ${domain}_keep] $ack_near $ack_far
}

# A spare buffer of a grid cluster near the middle of a net that crosses the die. Each half then stays
# under the antenna ratio, which a metal-only change cannot repair with diodes.
proc repeater {role from to input output} {
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  set direct [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^g_spare_grid\\?\[\d+\\?\]\.u_cluster\.u_buf_large$} [$inst getName]] || [not_free $inst] ne ""} {
      continue
    }
    lassign [center $inst] x y
    set first [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set second [expr {abs($x - $x2) + abs($y - $y2)}]
    lappend candidates [list [expr {$first + $second - $direct + abs($first - $second)}] [$inst getName]]
  }
  if {![llength $candidates]} {
    eco_error "no free grid buffer for $role"
  }
  take $role [lindex [lsort -real -index 0 $candidates] 0 1] sg13g2_buf_4
  move_pin [find_pin [cell $role] X] $output
  join_pin $role A $input
}


# the base nets that the register port's new logic reads: found in release 1.4's netlist by their function
# (eco/eco_nets.py), and named here with the cell that drives them in that database
proc base_net {role} {
  global base_nets
  if {![dict exists $base_nets $role]} {
    eco_error "eco_nets gives no net for $role"
  }
  lassign [dict get $base_nets $role] name master
  return [find_net $name $master]
}

# A base net that the change's loads take over the fanout limit of 8 reaches them through a spare buffer near
# its driver, taken after every other cell so that it changes no other choice. Where the buffer itself would
# be the ninth load, the base loads nearest the buffer move behind it too. Rev2-dev-1 found write_enable_n
# (8 loads in the base) at 10 and select_status (7) at 9.
proc fanout_repair {role} {
  global fanout_limit used edits
  set net [base_net $role]
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    return
  }
  set taken [dict values $used]
  set added {}
  set kept {}
  foreach iterm $loads {
    if {[$iterm getInst] in $taken} {
      lappend added $iterm
    } else {
      lappend kept $iterm
    }
  }
  set driver [[net_driver $net] getInst]
  set buffer [nearest_spare $driver {sg13g2_buf_1 sg13g2_buf_4} [list free_for X]]
  if {$buffer eq "NULL"} {
    eco_error "$role: [$net getName] drives [llength $loads] loads, and no free spare buffer lies within 400 um of [$driver getName]"
  }
  dict set used ${role}_buffer $buffer
  lappend edits [list spare [$buffer getName] [[$buffer getMaster] getName] ${role}_buffer]
  set copy [drive ${role}_buffer X u_register_port.${role}_buffered]
  foreach iterm $added {
    move_pin $iterm $copy
  }
  join_pin ${role}_buffer A $net
  set over [expr {[llength $kept] + 1 - $fanout_limit}]
  if {$over > 0} {
    set by_distance {}
    foreach iterm $kept {
      lappend by_distance [list [distance $iterm [find_pin $buffer A]] $iterm]
    }
    foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$over - 1}]] {
      move_pin [lindex $entry 1] $copy
    }
  }
  if {[llength [net_loads $copy]] > $fanout_limit || [llength [net_loads $net]] > $fanout_limit} {
    eco_error "$role: no room under the fanout limit behind [$buffer getName]"
  }
}

write_placement_snapshot $flow_dir/eco_snapshot.txt
write_wire_checksums $flow_dir/eco_wires.txt
set_kept_route_adjustments
global_route -start_incremental

set handle [open $::env(ECO_NETS)]
set base_nets [read $handle]
close $handle

# the acknowledge nets are made first, without their drivers, so that each side can join the other's
set pclk_ack_far [new_net u_pclk_restart_capture.ack_sync_n_far]
set mclk_ack_far [new_net u_mclk_restart_capture.ack_sync_n_far]
set pclk_request_far [new_net u_pclk_restart_capture.request_n_far]
set mclk_request_far [new_net u_mclk_restart_capture.request_n_far]
set pclk_request_near [source_side pclk u_spare_pclk_reset pclk_released pclk_port_rst_n \
  {u_pclk_loss_capture.capture$_DFF_PP1_.Q} $pclk_ack_far]
set mclk_request_near [source_side mclk u_spare_mclk_reset mclk_released mclk_port_sync_rst_n \
  {u_mclk_loss_capture.capture$_DFF_PP1_.Q} $mclk_ack_far]
repeater pclk_request_repeater [cell pclk_request_far] [find_inst u_spare_rclk_0.u_mux] $pclk_request_near $pclk_request_far
repeater mclk_request_repeater [cell mclk_request_far] [find_inst u_spare_rclk_1.u_mux] $mclk_request_near $mclk_request_far

set write_status_n [base_net write_status_n]
set write_enable_n [base_net write_enable_n]
set read_n [base_net read_n]
set select_status [base_net select_status]
set select_enable [base_net select_enable]
destination_side pclk u_spare_rclk_0 $pclk_request_far $pclk_ack_far $write_status_n [base_net wdata_n_3] pclk_restarted
destination_side mclk u_spare_rclk_1 $mclk_request_far $mclk_ack_far $write_status_n [base_net wdata_n_4] mclk_restarted

# --- the register port: IRQ_ENABLE[5:4], reg_irq and reg_rdata[5:3] ---------------------------------------
set r u_spare_rclk_2
# enable <= write of IRQ_ENABLE ? wdata : enable
foreach {bit flop mux} [list 4 $r.g_control.u_flop_0 $r.u_mux 5 $r.g_control.u_flop_1 $r.g_control.u_mux] {
  take enable_$bit $flop sg13g2_dfrbpq_1
  take enable_${bit}_d $mux sg13g2_mux2_1
  set enable($bit) [drive enable_$bit Q "u_register_port.irq_enable\\\[$bit\\\]"]
  set d [drive enable_${bit}_d X u_register_port.irq_enable_${bit}_d]
  join_pin enable_${bit}_d A0 [base_net wdata_$bit]
  join_pin enable_${bit}_d A1 $enable($bit)
  join_pin enable_${bit}_d S $write_enable_n
  join_pin enable_$bit D $d
  clock_pin enable_$bit {u_register_port.irq_enable\[0\]}
  reset_pin enable_$bit rclk_stage_rst_n
}
set restarted(3) [pin_net pclk_restarted Q]
set restarted(4) [pin_net mclk_restarted Q]

# reg_irq: the base term | PCLK_RESTARTED & IRQ_ENABLE[4] | MCLK_RESTARTED & IRQ_ENABLE[5]
take irq_low_n $r.u_aoi sg13g2_a21oi_1
take irq_high_n $r.u_nand2 sg13g2_nand2_1
take irq_d $r.g_control.u_nand2 sg13g2_nand2_1
set irq [find_inst u_register_port.reg_irq]
set irq_base [[find_pin $irq D] getNet]
set low_n [drive irq_low_n Y u_register_port.reg_irq_low_n]
join_pin irq_low_n A1 $restarted(3)
join_pin irq_low_n A2 $enable(4)
join_pin irq_low_n B1 $irq_base
set high_n [drive irq_high_n Y u_register_port.reg_irq_high_n]
join_pin irq_high_n A $restarted(4)
join_pin irq_high_n B $enable(5)
set irq_d [drive irq_d Y u_register_port.reg_irq_d]
join_pin irq_d A $low_n
join_pin irq_d B $high_n
move_pin [find_pin $irq D] $irq_d

# reg_rdata[b] <= base term | read & (term of STATUS) | read & (term of IRQ_ENABLE)
proc rdata_base {bit} {
  return [[find_pin [find_inst "u_register_port.reg_rdata\\\[$bit\\\]"] D] getNet]
}
proc rdata_join {bit net} {
  move_pin [find_pin [find_inst "u_register_port.reg_rdata\\\[$bit\\\]"] D] $net
}
# bit 3: D = base | read & status & PCLK_RESTARTED. An o21ai would do it in one cell, but the only ones
# near the port are taken or covered, so it is made as bit 5 is.
take rdata_3_term_n u_spare_rclk_1.g_control.u_nand2 sg13g2_nand2_1
take rdata_3_term u_spare_rclk_0.u_nor2 sg13g2_nor2_1
take rdata_3_d u_spare_rclk_2.u_or2 sg13g2_or2_1
set base [rdata_base 3]
set term_n [drive rdata_3_term_n Y u_register_port.rdata_3_term_n]
join_pin rdata_3_term_n A $select_status
join_pin rdata_3_term_n B $restarted(3)
set term [drive rdata_3_term Y u_register_port.rdata_3_term]
join_pin rdata_3_term A $read_n
join_pin rdata_3_term B $term_n
set d [drive rdata_3_d X u_register_port.rdata_3_d]
join_pin rdata_3_d A $base
join_pin rdata_3_d B $term
rdata_join 3 $d
# bit 4: D = base | read & (status & MCLK_RESTARTED | enable & IRQ_ENABLE[4])
take rdata_4_status_n u_spare_rclk_0.g_control.u_nand2 sg13g2_nand2_1
take rdata_4_enable_n {g_spare_grid\[6\].u_cluster.u_nand2} sg13g2_nand2_1
take rdata_4_term_n $r.u_and2 sg13g2_and2_1
take rdata_4_term $r.u_nor2 sg13g2_nor2_1
take rdata_4_d {g_spare_grid\[6\].u_cluster.u_or2} sg13g2_or2_1
set base [rdata_base 4]
set status_n [drive rdata_4_status_n Y u_register_port.rdata_4_status_n]
join_pin rdata_4_status_n A $select_status
join_pin rdata_4_status_n B $restarted(4)
set enable_n [drive rdata_4_enable_n Y u_register_port.rdata_4_enable_n]
join_pin rdata_4_enable_n A $select_enable
join_pin rdata_4_enable_n B $enable(4)
set term_n [drive rdata_4_term_n X u_register_port.rdata_4_term_n]
join_pin rdata_4_term_n A $status_n
join_pin rdata_4_term_n B $enable_n
set term [drive rdata_4_term Y u_register_port.rdata_4_term]
join_pin rdata_4_term A $read_n
join_pin rdata_4_term B $term_n
set d [drive rdata_4_d X u_register_port.rdata_4_d]
join_pin rdata_4_d A $base
join_pin rdata_4_d B $term
rdata_join 4 $d
# bit 5: D = base | read & enable & IRQ_ENABLE[5]
take rdata_5_term_n {g_spare_grid\[7\].u_cluster.u_nand2} sg13g2_nand2_1
take rdata_5_term u_spare_rclk_1.u_nor2 sg13g2_nor2_1
take rdata_5_d {g_spare_grid\[7\].u_cluster.u_or2} sg13g2_or2_1
set base [rdata_base 5]
set term_n [drive rdata_5_term_n Y u_register_port.rdata_5_term_n]
join_pin rdata_5_term_n A $select_enable
join_pin rdata_5_term_n B $enable(5)
set term [drive rdata_5_term Y u_register_port.rdata_5_term]
join_pin rdata_5_term A $read_n
join_pin rdata_5_term B $term_n
set d [drive rdata_5_d X u_register_port.rdata_5_d]
join_pin rdata_5_d A $base
join_pin rdata_5_d B $term
rdata_join 5 $d

# --- the revision: REVISION 2, bit 0 from 1 to 0 and bit 1 from 0 to 1, each from its tie to the other -----
proc swap_revision {bit from to} {
  global named edits
  set prefix u_register_port.u_revision_$bit
  set pins [dict create u_high L_HI u_low L_LO]
  set source [find_pin [find_inst $prefix.$from] [dict get $pins $from]]
  set target [find_pin [find_inst $prefix.$to] [dict get $pins $to]]
  set net [$source getNet]
  if {$net eq "NULL" || ![llength [net_loads $net]]} {
    eco_error "revision bit $bit is not driven by $prefix.$from"
  }
  if {[$target getNet] ne "NULL" && [llength [net_loads [$target getNet]]]} {
    eco_error "$prefix.$to drives loads already"
  }
  set open [$target getNet]
  move_pin $target $net
  set inst [$source getInst]
  $inst setDoNotTouch 0
  $source disconnect
  $inst setDoNotTouch 1
  lappend edits [list pin "$prefix.$from/[dict get $pins $from]" "tie disconnected" [$net getName] open]
  if {$open ne "NULL"} {
    dict set named [$open getName] 1
  }
  # The tie left unused keeps a net of its own without loads, as the base gives the unused tie of each bit,
  # so that the netlist still holds it: a tie with no connection at all reads as a removed cell
  # (rev2-dev-1: cells_removed 2).
  set own [new_net $prefix.[string range $from 2 end]]
  dict set named [$own getName] 1
  move_pin $source $own
}
# --- fanout of the base nets that the change reads --------------------------------------------------------
foreach role {write_status_n write_enable_n read_n select_status select_enable wdata_n_3 wdata_n_4 wdata_4 wdata_5} {
  fanout_repair $role
}

swap_revision 0 u_high u_low
swap_revision 1 u_low u_high

# --- the edits, listed ------------------------------------------------------------------------------------
set handle [open $reports/eco_restart_status_edits.txt w]
puts $handle "# generated by eco/restart_status.tcl: each edit of the metal-only change on [file normalize $flow_dir/start.odb]"
puts $handle "# spare <cell> <master> <role> | skipped <cell> <master> <role> <reason> | net <name> made | pin <instance/pin> <kind> <from> <to>"
foreach edit $edits {
  puts $handle $edit
}
close $handle

proc spare_table {} {
  global used
  set lines {}
  dict for {role inst} $used {
    set anchor {}
    lappend lines [list $role [$inst getName] [[$inst getMaster] getName]]
  }
  return $lines
}

# --- routing of the changed nets alone ------------------------------------------------------------------
# As an ECO round routes (flow/eco_common.tcl), but a metal-only change adds no antenna diode: a violation
# that the router leaves stops the stage instead. Every other net is held FIXED, so the router cannot move
# it; a held signal net in a violation is released and named, a clock or reset net stops the stage.
# The global router takes up in its incremental mode only nets whose connections changed, so one load of
# the net is disconnected and joined again.
proc touch_net {net} {
  set iterm [lindex [net_loads $net] 0]
  set inst [$iterm getInst]
  set marked {}
  foreach object [list $inst $net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# --- antenna-safe guides for the changed nets that run far ------------------------------------------------
# A metal-only change adds no antenna diode, so the route itself must keep each gate clear of a long wire
# that is not yet joined to its driver's diffusion when that layer is etched. Run rev2-eco-10 routed the
# change as the global router guided it and left six gates whose Metal3 or Metal4 wire reached the driver
# only through a higher layer (cumulative ratios 229 to 702 against 200). A net whose load lies more than
# five gcells from its driver is therefore guided so: a stack Metal1 to Metal3 at the driver, a Metal4 trunk
# in the driver's column, and for each load a Metal5 branch in the load's row and a stack Metal1 to Metal5
# in the load's gcell. Up to Metal4 a load's gate then sees only its own stack, and the Metal4 trunk is
# joined to the driver; on Metal5 the whole net is joined. Clock nets and nets of more than eight loads keep
# the global router's guides.
proc gcell_index {grid value} {
  set index 0
  for {set i 0} {$i < [llength $grid]} {incr i} {
    if {[lindex $grid $i] <= $value} { set index $i } else { break }
  }
  return $index
}
proc gcell_span {grid i j limit} {
  if {$i > $j} { lassign [list $j $i] i j }
  set lo [lindex $grid $i]
  set hi [expr {$j + 1 < [llength $grid] ? [lindex $grid [expr {$j + 1}]] : $limit}]
  return [list $lo $hi]
}
proc add_guide {net layer via cx1 cy1 cx2 cy2 {term 0}} {
  global gx gy
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  lassign [gcell_span $gx $cx1 $cx2 [$die xMax]] x1 x2
  lassign [gcell_span $gy $cy1 $cy2 [$die yMax]] y1 y2
  set g [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
  if {$term} { $g setIsConnectedToTerm 1 }
}
proc antenna_guides {net handle} {
  global gx gy
  set grid [[ord::get_db_block] getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set driver [net_driver $net]
  set loads [net_loads $net]
  if {$driver eq "NULL" || ![llength $loads] || [llength $loads] > 8} { return 0 }
  if {[net_class $net] eq "clock"} { return 0 }
  lassign [pin_location $driver] x y
  set dx [gcell_index $gx $x]; set dy [gcell_index $gy $y]
  set far 0
  set places {}
  foreach load $loads {
    lassign [pin_location $load] x y
    set sx [gcell_index $gx $x]; set sy [gcell_index $gy $y]
    lappend places [list $sx $sy]
    if {abs($sx - $dx) + abs($sy - $dy) > 5} { set far 1 }
  }
  if {!$far} { return 0 }
  foreach g [$net getGuides] { odb::dbGuide_destroy $g }
  add_guide $net Metal1 Metal2 $dx $dy $dx $dy 1
  add_guide $net Metal2 Metal3 $dx $dy $dx $dy
  add_guide $net Metal3 Metal4 $dx $dy $dx $dy
  set ylo $dy; set yhi $dy
  foreach place $places {
    lassign $place sx sy
    add_guide $net Metal1 Metal2 $sx $sy $sx $sy 1
    add_guide $net Metal2 Metal3 $sx $sy $sx $sy
    add_guide $net Metal3 Metal4 $sx $sy $sx $sy
    add_guide $net Metal4 Metal5 $sx $sy $sx $sy
    if {$sx != $dx} {
      add_guide $net Metal5 Metal5 $sx $sy $dx $sy
      add_guide $net Metal4 Metal5 $dx $sy $dx $sy
    }
    set ylo [expr {min($ylo, $sy)}]; set yhi [expr {max($yhi, $sy)}]
  }
  add_guide $net Metal4 Metal4 $dx $ylo $dx $yhi
  puts $handle "antenna guides [$net getName] driver ($dx $dy) loads $places"
  return 1
}

proc route_change {snapshot wires handle} {
  global reports
  lassign [changed_nets $snapshot] nets drivers

  # spare tie nets over the output of a taken cell, routed again as if changed
  global used
  set ::covering_ties {}
  dict for {role inst} $used {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        wire_over $iterm
      }
    }
  }
  foreach name [lsort -unique $::covering_ties] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ni $nets} {
      lappend nets $net
      touch_net $net
    }
  }
  puts $handle "spare tie nets routed again for room at a taken cell's output [llength [lsort -unique $::covering_ties]]"

  set meant {}
  foreach net $nets {
    dict set meant [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $handle "nets routed again [llength $nets]"
  # the drivers of changed nets are placed again where they stand, so that the global router takes them up
  foreach inst $drivers {
    $inst setLocation {*}[$inst getLocation]
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_restart_status.rpt
  set guided 0
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr guided [antenna_guides $net $handle]
    }
  }
  puts $handle "nets given antenna guides $guided"

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set_wire_type $net FIXED
      dict set held [$net getName] $net
    }
  }
  puts $handle "nets held [dict size $held]"
  set_thread_count $::env(FLOW_THREADS)
  set drc $reports/eco_restart_status_drc.rpt
  detailed_route -output_drc $drc -verbose 1 -droute_end_iter 5
  set blocking [nets_in_violations $drc $held]
  set blocked {}
  dict for {name reason} $blocking {
    set class [net_class [dict get $held $name]]
    if {$class ne "signal"} {
      lappend blocked "$class net $name, $reason"
    }
  }
  if {[llength $blocked]} {
    eco_error "the routes need room held by [join $blocked {; }]"
  }

  # The violations left lie where a new net must reach a spare cell's output pin under a kept signal wire.
  # Releasing only those wires was tried: each of them then met the held wires round it in turn. So every
  # signal net is released, clock and reset nets stay held, and the detailed router repairs round the
  # violations. Every signal net that it moves is listed as a neighbour.
  if {[dict size $blocking]} {
    puts $handle "held signal nets in violations after the first route: [dict size $blocking]"
    dict for {name net} $held {
      if {[net_class $net] eq "signal"} {
        set_wire_type $net ROUTED
        dict unset held $name
      }
    }
    puts $handle "nets still held (clock and reset) [dict size $held]"
    detailed_route -output_drc $drc -verbose 1 -droute_end_iter 20
  }
  # The held nets are ROUTED again before the wires are compared, since the wire type is part of a wire's
  # checksum and every held net would otherwise count as moved.
  dict for {name net} $held {
    set_wire_type $net ROUTED
  }
  set neighbours {}
  foreach name [lsort -unique $::covering_ties] {
    dict set neighbours $name "spare tie net over the output of a taken cell, routed again"
  }
  foreach name [rewired_nets $wires] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [dict exists $meant $name] || [dict exists $neighbours $name]} {
      continue
    }
    if {[dict exists $blocking $name]} {
      dict set neighbours $name [dict get $blocking $name]
    } else {
      dict set neighbours $name "moved by the detailed router's repair round the change"
    }
  }
  set antennas [check_antennas -report_file $reports/antenna_eco_restart_status.txt]
  puts $handle "router violations [violation_count $drc]"
  puts $handle "antenna violations $antennas"
  if {[violation_count $drc]} {
    eco_error "the router left [violation_count $drc] violations ($drc)"
  }
  if {$antennas} {
    eco_error "$antennas antenna violations, which a metal-only change may not repair with diodes ($reports/antenna_eco_restart_status.txt)"
  }
  return $neighbours
}

lassign [changed_nets $flow_dir/eco_snapshot.txt] changed moved
set routed {}
foreach net $changed {
  dict set routed [$net getName] 1
}
if {[lsort [dict keys $routed]] ne [lsort [dict keys $named]]} {
  eco_error "the change would route [lsort [dict keys $routed]], the edits named [lsort [dict keys $named]]"
}
set before {}
foreach name [dict keys $named] {
  dict set before $name [wire_items [$block findNet $name]]
}

set handle [open $reports/eco_restart_status.txt w]
puts $handle "metal-only change on [file normalize $flow_dir/start.odb]"
puts $handle "spares taken [dict size $used]"
if {$::env(ECO_ROUTE) eq "1"} {
  set neighbours [route_change $flow_dir/eco_snapshot.txt $flow_dir/eco_wires.txt $handle]
  report_rewired_nets $flow_dir/eco_snapshot.txt $flow_dir/eco_wires.txt eco_restart_status $handle $neighbours
} else {
  puts $handle "not routed (ECO_ROUTE=$::env(ECO_ROUTE))"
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
puts $handle "nets named [dict size $named]"
puts $handle "nets named and rewired [dict size $rewired]"
puts $handle "layers changed: [lsort [dict keys $layers]]"
close $handle
set handle [open $reports/eco_restart_status_nets.txt w]
puts $handle "# generated by eco/restart_status.tcl: the nets that the change names, and whether their wiring changed"
foreach name [lsort [dict keys $named]] {
  puts $handle [list $name [expr {[dict exists $rewired $name] ? "rewired" : "wiring kept"}]]
}
close $handle

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/eco.v
