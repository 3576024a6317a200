source $::env(FLOW_SCRIPTS)/views_setup.tcl

read_db $views_odb

# The flow's set_layer_rc left the database's via resistances at a tenth of the kit's. Extraction takes
# the technology LEF's values back, as sign-off does.
set type ""
set restored 0
foreach line [split [read_text $platform/lef/sg13g2_tech.lef] \n] {
  regexp {^LAYER\s+(\S+)} $line -> layer
  regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "via resistance $layer $ohms"
    incr restored
  }
  if {[regexp {^END\s} $line]} {
    set type ""
  }
}
if {$restored != 7} {
  error "expected 7 cut layers with a resistance in the technology LEF, found $restored"
}

# one nominal extraction
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
file mkdir $views_dir/spef
set nominal $views_dir/spef/nominal.spef.tmp
write_spef $nominal

# The rules are nominal only. The slow and fast corners scale every capacitance by the SPEF's unit.
set text [read_text $nominal]
foreach corner [dict keys $views_corners] {
  set unit "*C_UNIT [corner_setting $corner capacitance] PF"
  if {[regsub -lineanchor {^\*C_UNIT 1 PF$} $text $unit scaled] != 1} {
    error "$nominal: no capacitance unit of 1 PF"
  }
  write_text [corner_spef $corner] $scaled
}
file delete $nominal
