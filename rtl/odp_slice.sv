module odp_slice #(
  parameter int SOLVER_ITERATIONS = 3
) (
  input  logic        pclk,
  input  logic        oclk,
  input  logic        mclk,
  input  logic        rclk,
  input  logic        scan_clk,

  input  logic        pclk_rst_n,
  input  logic        oclk_rst_n,
  input  logic        mclk_rst_n,
  input  logic        rclk_rst_n,

  input  logic        pix_valid,
  input  logic [29:0] pix_rgb,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  output logic        drv_valid,
  input  logic        drv_ready,
  output logic [39:0] drv_data,
  output logic        drv_line_start,
  output logic        drv_frame_start,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_first,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic        wr_first,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
