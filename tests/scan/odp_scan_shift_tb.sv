`timescale 1ns/1ps

module odp_scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic        pclk = 1'b0;
  logic        oclk = 1'b0;
  logic        mclk = 1'b0;
  logic        rclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        pclk_rst_n = 1'b1;
  logic        oclk_rst_n = 1'b1;
  logic        mclk_rst_n = 1'b1;
  logic        rclk_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [29:0] pix_rgb = '0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        drv_valid;
  logic        drv_ready = 1'b1;
  logic [39:0] drv_data;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic        rd_valid = 1'b0;
  logic        rd_ready;
  logic [63:0] rd_data = '0;
  logic        rd_first = 1'b0;
  logic        wr_valid;
  logic        wr_ready = 1'b1;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  odp_slice dut (
    .pclk            (pclk),
    .oclk            (oclk),
    .mclk            (mclk),
    .rclk            (rclk),
    .scan_clk        (scan_clk),
    .pclk_rst_n      (pclk_rst_n),
    .oclk_rst_n      (oclk_rst_n),
    .mclk_rst_n      (mclk_rst_n),
    .rclk_rst_n      (rclk_rst_n),
    .pix_valid       (pix_valid),
    .pix_rgb         (pix_rgb),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .drv_valid       (drv_valid),
    .drv_ready       (drv_ready),
    .drv_data        (drv_data),
    .drv_line_start  (drv_line_start),
    .drv_frame_start (drv_frame_start),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .reg_irq         (reg_irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // set and reset pins of every flop
  logic watching = 1'b0;
  int   reset_low_events;
  int   first_low_reset;

  odp_scan_reset_watch watch (
    .active     (watching),
    .low_events (reset_low_events),
    .first_low  (first_low_reset)
  );

  // shift
  logic [7:0] pattern  [0:MAX_CYCLES-1];
  logic [7:0] captured [0:MAX_CYCLES-1];
  string      pattern_file;
  string      capture_file;
  int         cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_TB ERROR: needs +pattern=FILE, +capture=FILE and +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    #1;
    watching = 1'b1;

    // scan_out is sampled and scan_in changed 15 ns ahead of each rising edge of the 40 ns scan clock
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      captured[cycle] = scan_out;
      scan_in = pattern[cycle];
      #15;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
      #1;
    end

    watching = 1'b0;
    $writememh(capture_file, captured, 0, cycles - 1);
    $display("SCAN_TB cycles %0d reset_low_events %0d first_low_reset %0d", cycles, reset_low_events, first_low_reset);
    $display("SCAN_TB DONE");
    $finish;
  end

endmodule
