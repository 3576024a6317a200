module odp_write_port (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        wb_push,
  input  logic [64:0] wb_data,
  output logic        wb_full,

  input  logic        mclk,
  input  logic        mclk_rst_n,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic        wr_first
);

  odp_async_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (pclk_rst_n),
    .wr_push  (wb_push),
    .wr_data  (wb_data),
    .wr_full  (wb_full),
    .rd_clk   (mclk),
    .rd_rst_n (mclk_rst_n),
    .rd_pop   (wr_ready),
    .rd_valid (wr_valid),
    .rd_data  ({wr_first, wr_data})
  );

endmodule
