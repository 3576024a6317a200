yosys -import

set top $::env(FLOW_TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# kit cells and the sram stay black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

set slang_args [list --top $top --ignore-assertions]
foreach {name value} $::env(FLOW_PARAMETERS) {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
setattr -set keep 1 t:RM_IHPSG13_*
hierarchy -check -top $top

synth -flatten -top $top -booth -run :fine
synth -top $top -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

# registers keep their rtl names, which scan stitching, crossing entries and equivalence rely on
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt_clean -purge

# flops and logic
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# abc maps for delay against the pixel clock
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_SCRIPTS)/abc.script -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(FLOW_ABC_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped

# cell count without buffers and ties
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_*df*]
set macros [count t:RM_IHPSG13_*]
set handle [open $reports/synth_cells.txt w]
puts $handle "cells $all"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "logic_cells [expr {$all - $buffers - $ties}]"
puts $handle "flops $flops"
puts $handle "macros $macros"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_NETLIST)
