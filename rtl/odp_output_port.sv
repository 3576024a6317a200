module odp_output_port (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        out_push,
  input  logic [41:0] out_data,
  output logic        out_full,

  input  logic        oclk,
  input  logic        oclk_rst_n,
  output logic        ready,
  output logic        drv_valid,
  input  logic        drv_ready,
  output logic [39:0] drv_data,
  output logic        drv_line_start,
  output logic        drv_frame_start
);

  always_ff @(posedge oclk or negedge oclk_rst_n) begin
    if (!oclk_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // the read side's output register drives the port
  odp_async_fifo #(
    .WIDTH (42),
    .DEPTH (32)
  ) u_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (pclk_rst_n),
    .wr_push  (out_push),
    .wr_data  (out_data),
    .wr_full  (out_full),
    .rd_clk   (oclk),
    .rd_rst_n (oclk_rst_n),
    .rd_pop   (drv_ready),
    .rd_valid (drv_valid),
    .rd_data  ({drv_frame_start, drv_line_start, drv_data})
  );

endmodule
