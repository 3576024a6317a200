source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Every flop outside the crossing wrappers becomes its scan twin under the same name, before the power
# grid: scan_replace crashes on this kit once the grid is built. Scan inputs stay open until the chains are
# stitched after placement.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops of the crossing wrappers stay plain and off the chains, so that no synchronizer stage or event
# capture has the shift path as a second load.
set crossing_flops {}
set handle [open $flow_dir/1_synth_wrappers.txt]
foreach line [split [read $handle] \n] {
  if {![string match #* $line]} {
    foreach flop [lrange [split [string trim $line]] 2 end] {
      dict set crossing_flops $flop 1
    }
  }
}
close $handle

# spare flops stay plain and off the chains, with their clocks tied
source $::env(FLOW_SCRIPTS)/spares.tcl

set replaced 0
set kept 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {[spare_cluster_of [$inst getName]] ne ""} {
    incr spares
    continue
  }
  if {[dict exists $crossing_flops [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}

# no other plain flop may be left
if {$kept != [dict size $crossing_flops]} {
  error "[expr {[dict size $crossing_flops] - $kept}] of [dict size $crossing_flops] crossing wrapper flops are not in the netlist"
}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"
      && ![dict exists $crossing_flops [string map {\\ {}} [$inst getName]]] && [spare_cluster_of [$inst getName]] eq ""} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin: [lrange $plain 0 4]"
}

set handle [open $reports/scan_replace.txt w]
puts $handle "scan flops $replaced"
puts $handle "crossing flops $kept"
puts $handle "spare flops $spares"
close $handle

save_stage 3_scan_replace
