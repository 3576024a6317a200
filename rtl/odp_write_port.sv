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

  // the writeback's word is registered beside the fifo. The register loads only while
  // the fifo is not full, which is also when the fifo takes the word that it holds, so
  // wb_full passes straight through and the writeback's replay stays exact.
  logic        push_held;
  logic [64:0] data_held;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      push_held <= 1'b0;
      data_held <= '0;
    end else if (!wb_full) begin
      push_held <= wb_push;
      data_held <= wb_data;
    end
  end

  odp_async_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (pclk_rst_n),
    .wr_push  (push_held),
    .wr_data  (data_held),
    .wr_full  (wb_full),
    .rd_clk   (mclk),
    .rd_rst_n (mclk_rst_n),
    .rd_pop   (wr_ready),
    .rd_valid (wr_valid),
    .rd_data  ({wr_first, wr_data})
  );

endmodule
