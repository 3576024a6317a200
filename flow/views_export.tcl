source $::env(FLOW_SCRIPTS)/views_setup.tcl

read_db $views_odb
set block [ord::get_db_block]

# Netlists: one without fill or supply pins, and one with every instance and its supply pins. The antenna
# diodes stay in the first, because the extracted RC trees run through their pins. Without them, nets to the
# srams lose part of their parasitics and hold is off by up to 160 ps.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals [llength [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] || $signals == 0} {
    lappend physical [$master getName]
  }
}
puts "physical cells [lsort $physical]"
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/$design.pg.v

# outline, from the die polygon
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size] - 1} {incr index} {
  set point [$points get $index]
  lappend outline [format %.10g [ord::dbu_to_microns [$point getX]]] [format %.10g [ord::dbu_to_microns [$point getY]]]
}
set die [$block getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.10g [ord::dbu_to_microns $value] }]
puts "outline $outline"

# The abstract obstructs every used layer over the whole bounding box, the notch included. Each layer's
# obstruction is cut back to the notched outline, and an overlap polygon gives the outline to the chip's
# placer, so that the notch stays free for the transmitter.
set abstract $views_dir/$design.lef.written
write_abstract_lef -bloat_occupied_layers $abstract
set lines {}
set section ""
set obstructions 0
foreach line [split [read_text $abstract] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
    lappend lines $line "    LAYER OVERLAP ;" "     POLYGON  $outline ;"
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obstruction" && [regexp {^(\s*)RECT\s+([^;]*);} $line -> indent corners]} {
    if {[lmap value $corners { expr {double($value)} }] ne [lmap value $box { expr {double($value)} }]} {
      error "$abstract: obstruction $corners is not the bounding box $box"
    }
    set line "${indent}POLYGON  $outline ;"
    incr obstructions
  }
  lappend lines $line
}
if {$obstructions == 0} {
  error "$abstract: no obstruction"
}
puts "obstructed layers $obstructions"
write_text $views_dir/$design.lef [join $lines \n]
file delete $abstract
