# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The tester holds scan_mode and scan_en high through the shift, so every clock mux passes scan_clk,
# every internal reset and set is held inactive and every flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# every port with a path, against the tester clock
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {pclk_rst_n oclk_rst_n mclk_rst_n rclk_rst_n pix_* drv_ready rd_valid rd_data* rd_first wr_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
