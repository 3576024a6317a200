# Parasitics of a routed database as sign-off extracts them, in a session without libraries or constraints:
# the extractor crashes where timing data is loaded.
read_db $::env(FLOW_EXTRACT_DB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(FLOW_EXTRACT_SPEF)
write_spef $spef

# Sign-off scales the extracted capacitance by corner: 1.12 at slow, 1 at typical and 0.88 at fast, through
# the file's capacitance unit. The slow and fast copies do the same.
set handle [open $spef]
set text [read $handle]
close $handle
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
    error "$spef: no capacitance unit of 1 PF"
  }
  set handle [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
