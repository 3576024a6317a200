# clocks
create_clock -name pclk -period 7.27 [get_ports pclk]
create_clock -name oclk -period 7.27 [get_ports oclk]
create_clock -name mclk -period 10.0 [get_ports mclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 0.22 [get_clocks {pclk oclk}]
set_clock_uncertainty -setup 0.3 [get_clocks mclk]
set_clock_uncertainty -setup 1.0 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk oclk mclk rclk}]

# scan_mode and scan_en are low in functional operation, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# pixel input
set outside [at_mean_arrival pclk]
set pixel_inputs [get_ports {pix_valid pix_rgb* pix_line_start pix_frame_start}]
set_input_delay {*}$outside -max 3.3 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# drive words
set outside [at_mean_arrival oclk]
set drive_outputs [get_ports {drv_valid drv_data* drv_line_start drv_frame_start}]
set_input_delay {*}$outside -max 2.6 [get_ports drv_ready]
set_input_delay {*}$outside -min 0.0 [get_ports drv_ready]
set_output_delay {*}$outside -max 2.6 $drive_outputs
set_output_delay {*}$outside -min 0.0 $drive_outputs

# state streams
set outside [at_mean_arrival mclk]
set stream_inputs [get_ports {rd_valid rd_data* rd_first wr_ready}]
set stream_outputs [get_ports {rd_ready wr_valid wr_data* wr_first}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 5.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# register port
set outside [at_mean_arrival rclk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_err reg_irq}]
set_input_delay {*}$outside -max 18.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 18.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# The four clocks are mutually asynchronous and meet only in two-flop synchronizers, gray-coded FIFO pointers
# with the words they qualify, the register handshake and event captures. Each crossing is bounded by the
# shortest functional period, so that a gray pointer changes by at most one code within a cycle of either side.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {oclk mclk rclk}]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks oclk] -to [get_clocks {pclk mclk rclk}]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks {pclk oclk rclk}]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks {pclk oclk mclk}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {oclk mclk rclk}]
set_false_path -hold -from [get_clocks oclk] -to [get_clocks {pclk mclk rclk}]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks {pclk oclk rclk}]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {pclk oclk mclk}]

# The reset ports are asynchronous and reach only reset synchronizers and the synchronizers that copy them
# into other domains. They are bounded like a crossing, and their hold is not checked.
set reset_ports [get_ports {pclk_rst_n oclk_rst_n mclk_rst_n rclk_rst_n}]
set_max_delay 7.27 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The chain ports carry nothing while scan_en is low, and the shift mode times them against scan_clk.
# Here they only keep a bound, at the shift mode's budget, with hold left to the shift mode.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 16.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
