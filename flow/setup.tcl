set design $::env(FLOW_TOP)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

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
proc read_libraries {} {
  global platform
  define_corners slow fast
  foreach corner {slow fast} condition {slow_1p08V_125C fast_1p32V_m40C} sram_condition {slow_1p08V_125C fast_1p32V_m55C} {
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
  source $platform/setRC.tcl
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
