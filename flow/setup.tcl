set design $::env(FLOW_TOP)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
source $::env(FLOW_SCRIPTS)/regions.tcl

# The sram views give the read data's max_capacitance in farads (6.4e-14) against a pF unit, which stops
# the resizer. The flow reads a copy with the limit restated as 0.064 pF.
proc sram_view {condition} {
  global platform sram_master flow_dir
  set source $platform/lib/${sram_master}_$condition.lib
  set copy $flow_dir/lib/[file tail $source]
  file mkdir [file dirname $copy]
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text]
  if {$count != 1} {
    error "$source: expected one read data limit of 6.4e-14, found $count"
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# libraries and corners
proc read_libraries {{corners {slow fast}}} {
  global platform
  set conditions {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  define_corners {*}$corners
  set ::corners $corners
  foreach corner $corners {
    lassign [dict get $conditions $corner] condition sram_condition
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$condition.lib
    read_liberty -corner $corner [sram_view $sram_condition]
  }
}

proc read_physical {} {
  global platform sram_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram_master.lef
}

# parasitics, cell choice and routing layers
proc set_flow_options {} {
  global platform
  source $::env(FLOW_SCRIPTS)/rc.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 $::env(FLOW_LAYER_ADJUSTMENT)
  sta::set_recovery_removal_checks_enabled 1
}

proc open_stage {odb} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$odb.odb
  set_flow_options
  read_sdc $::env(FLOW_SDC)
}

# Each port budget counts from the register nearest the mean clock arrival when the SDC is read. Sign-off
# reads the SDC once the parasitics are in, propagates the clocks and then reads the parasitics again, so
# a session that repairs or judges port paths makes its parasitics first and passes the script that makes
# them again. Read before the parasitics, the budgets of the release 1.3 database were up to 0.107 ns
# apart from sign-off's.
proc read_constraints {sdc parasitics} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

# The global router takes the clock nets from the timer, and its routes change when the clocks are missing
# or ideal. A session that routes before its parasitics are made reads the SDC first for the propagated
# clocks alone, with the port budgets counted from the clock edge until read_constraints reads it again.
proc read_clocks {sdc} {
  set built $::clock_tree_built
  set ::clock_tree_built 0
  read_sdc $sdc
  set ::clock_tree_built $built
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

proc report_stage {name} {
  global reports
  set handle [open $reports/$name.txt w]
  puts $handle "design area [sta::format_area [rsz::design_area] 0] um2"
  puts $handle "instances [llength [get_cells *]]"
  foreach clock {pclk oclk mclk rclk} {
    set path [lindex [find_timing_paths -corner slow -path_group $clock -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      puts $handle "$clock no path"
      continue
    }
    puts $handle "$clock wns [format %.3f [get_property $path slack]] tns [format %.3f [total_negative_slack_for $clock]]"
  }
  close $handle
}

proc total_negative_slack_for {clock} {
  set total 0.0
  foreach path [find_timing_paths -corner slow -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return $total
}

# slack by corner, check and clock after the tree; recovery and removal form the asynchronous group
proc report_closure {name} {
  global reports
  set handle [open $reports/$name.txt w]
  puts $handle "design area [sta::format_area [rsz::design_area] 0] um2"
  puts $handle "instances [llength [get_cells *]]"
  foreach corner {slow fast} {
    foreach delay {max min} check {setup hold} {
      foreach group {pclk oclk mclk rclk asynchronous} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -corner $corner -path_delay $delay -path_group $group -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq ""} {
          puts $handle "$corner $check $group no path"
        } else {
          puts $handle "$corner $check $group wns [format %.3f $worst] tns [format %.3f $total] failing $failing"
        }
      }
    }
  }
  close $handle
}

# Metal2 holds back most for pin access, which keeps detailed routing short at this size.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Parasitics of a routed database with the nets that changed since its extraction left out: those keep the
# global-route estimate that the session made before, since an extracted network read onto a changed net
# describes wires to pins that it no longer has. $base is the extraction's path without its corner suffix.
proc read_extracted_parasitics {base changed} {
  global flow_dir
  set skip {}
  foreach net $changed {
    dict set skip [string map {\\ {}} [$net getName]] 1
  }
  foreach corner $::corners {
    set spef $base[expr {$corner eq "typ" ? "" : "_$corner"}].spef
    if {[dict size $skip] == 0} {
      read_spef -corner $corner $spef
      continue
    }
    set handle [open $spef]
    set lines [split [read $handle] "\n"]
    close $handle
    set indices {}
    set kept {}
    set section ""
    set dropping 0
    set dropped 0
    foreach line $lines {
      if {[string match {\*NAME_MAP*} $line]} {
        set section map
      } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
        set section nets
      }
      if {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        if {[dict exists $skip [string map {\\ {}} $name]]} {
          dict set indices "*$index" 1
        }
      }
      if {[string match {\*D_NET *} $line]} {
        set dropping [dict exists $indices [lindex $line 1]]
        incr dropped $dropping
      }
      if {!$dropping} {
        lappend kept $line
      }
      if {$dropping && [string match {\*END*} $line]} {
        set dropping 0
      }
    }
    if {$dropped != [dict size $indices]} {
      error "$spef: [dict size $indices] changed nets named, $dropped dropped"
    }
    set filtered $flow_dir/filtered_$corner.spef
    set handle [open $filtered w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "$spef: [dict size $skip] changed nets, $dropped extracted networks left out"
    read_spef -corner $corner $filtered
  }
}

# worst slack by corner and the electrical violators, for the ECO's before-and-after report
proc report_routed {handle label} {
  foreach corner $::corners {
    # a path end lives only until the next search, so its slack is read at once
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts $handle "$label $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
  puts $handle "$label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# Placement and connectivity before an ECO, so that its routing step can find every net whose pins moved,
# changed or joined another net
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc write_placement_snapshot {file} {
  set handle [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $handle [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    puts $handle [list net [$net getName] [net_key $net]]
  }
  close $handle
}

# returns the nets to route again and the cells to report as moved to the incremental global router
proc changed_nets {file} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set insts [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle
  set changed {}
  set moved {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} {
      continue
    }
    dict set moved $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_key $net]} {
      dict set changed $name $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
          dict set moved [$inst getName] $inst
        }
      }
    }
  }
  return [list [dict values $changed] [dict values $moved]]
}

# The tree's trunk buffers drive nets of their own names, which a Verilog netlist cannot hold beside the
# cells (yosys: "Cannot add cell ... because a signal with the same name exists"). Such nets take a suffix
# before the final database is written.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed beside cells of the same name: $renamed"
}

