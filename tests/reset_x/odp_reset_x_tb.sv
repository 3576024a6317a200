`timescale 1ns/1ps

module odp_reset_x_tb;

  localparam realtime PCLK_PERIOD = 7.27;
  localparam realtime OCLK_PERIOD = 7.27;
  localparam realtime MCLK_PERIOD = 10.0;
  localparam realtime RCLK_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 160.0;
  localparam int RUN_CYCLES = 400;
  localparam int MAX_MESSAGES = 20;

  logic        pclk = 1'b0;
  logic        oclk = 1'b0;
  logic        mclk = 1'b0;
  logic        rclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        pclk_rst_n;
  logic        oclk_rst_n;
  logic        mclk_rst_n;
  logic        rclk_rst_n;
  logic        pix_valid;
  logic [29:0] pix_rgb;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic        drv_valid;
  logic        drv_ready;
  logic [39:0] drv_data;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic        rd_valid;
  logic        rd_ready;
  logic [63:0] rd_data;
  logic        rd_first;
  logic        wr_valid;
  logic        wr_ready;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // free-running clocks with unrelated phases
  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #2.9;
    forever #(OCLK_PERIOD / 2.0) oclk = ~oclk;
  end

  initial begin
    #0.4;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #6.6;
    forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  end

  // unknown control outputs after reset
  bit    checking;
  int    unknown_samples;
  int    samples;

  task automatic check_output(input logic value, input string name);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= MAX_MESSAGES) begin
        $display("ERROR at %0.1f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge oclk) begin
    if (checking) begin
      check_output(drv_valid, "drv_valid");
      check_output(drv_line_start, "drv_line_start");
      check_output(drv_frame_start, "drv_frame_start");
    end
  end

  always @(posedge mclk) begin
    if (checking) begin
      check_output(rd_ready, "rd_ready");
      check_output(wr_valid, "wr_valid");
      check_output(wr_first, "wr_first");
    end
  end

  always @(posedge rclk) begin
    if (checking) begin
      check_output(reg_ack, "reg_ack");
      check_output(reg_err, "reg_err");
      check_output(reg_irq, "reg_irq");
    end
  end

  // a reset named by +skip_reset stays released, to show that the check fails
  string skipped;
  int    unknown_before;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    if (skipped != "" && skipped != "pclk" && skipped != "oclk" && skipped != "mclk" && skipped != "rclk") begin
      $display("ERROR: +skip_reset=%s names no reset", skipped);
      $display("RESET_X FAIL");
      $finish;
    end

    pclk_rst_n = 1'b1;
    oclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    rclk_rst_n = 1'b1;
    pix_valid = 1'b0;
    pix_rgb = '0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    drv_ready = 1'b1;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_first = 1'b0;
    wr_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // flops start unknown, so most control outputs are unknown before the reset
    #39;
    unknown_before = $isunknown(drv_valid) + $isunknown(drv_line_start) + $isunknown(drv_frame_start) +
             $isunknown(rd_ready) + $isunknown(wr_valid) + $isunknown(wr_first) +
             $isunknown(reg_ack) + $isunknown(reg_err) + $isunknown(reg_irq);
    $display("%0d of nine control outputs unknown before the reset", unknown_before);

    // each reset asserted for the minimum length, in overlapping windows
    #1;
    pclk_rst_n = skipped == "pclk";
    #15;
    mclk_rst_n = skipped == "mclk";
    #15;
    oclk_rst_n = skipped == "oclk";
    #15;
    rclk_rst_n = skipped == "rclk";
    #(RESET_LENGTH - 45.0);
    pclk_rst_n = 1'b1;
    #15;
    mclk_rst_n = 1'b1;
    #15;
    oclk_rst_n = 1'b1;
    #15;
    rclk_rst_n = 1'b1;

    #1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge rclk);
    #1;
    checking = 1'b0;

    check_output(drv_valid, "drv_valid");
    check_output(drv_line_start, "drv_line_start");
    check_output(drv_frame_start, "drv_frame_start");
    check_output(rd_ready, "rd_ready");
    check_output(wr_valid, "wr_valid");
    check_output(wr_first, "wr_first");
    check_output(reg_ack, "reg_ack");
    check_output(reg_err, "reg_err");
    check_output(reg_irq, "reg_irq");
    $display("outputs at the end: drv_valid %b drv_line_start %b drv_frame_start %b rd_ready %b wr_valid %b wr_first %b reg_ack %b reg_err %b reg_irq %b",
             drv_valid, drv_line_start, drv_frame_start, rd_ready, wr_valid, wr_first, reg_ack, reg_err, reg_irq);
    $display("%0d samples of nine control outputs over %0d RCLK cycles after the last release, %0d unknown",
             samples, RUN_CYCLES, unknown_samples);
    if (skipped != "") begin
      $display("reset %s was not asserted", skipped);
    end
    if (unknown_samples == 0 && samples > 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
