module odp_frame_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic line_one,
  input  logic rows_done,
  input  logic frame_end,
  input  logic mclk_ready,
  output logic window_open,
  output logic fetch_on,
  output logic writeback_on
);

  // a frame is written back when the mclk domain is ready from its start on,
  // and the next frame fetches only if all its rows were solved that way
  logic written;
  logic solved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      writeback_on <= 1'b0;
      written <= 1'b0;
      solved <= 1'b0;
    end else if (frame_start) begin
      fetch_on <= written && solved && mclk_ready;
      writeback_on <= mclk_ready;
      written <= mclk_ready;
      solved <= 1'b0;
    end else begin
      if (!mclk_ready) begin
        fetch_on <= 1'b0;
        writeback_on <= 1'b0;
        written <= 1'b0;
      end
      if (rows_done) begin
        solved <= 1'b1;
      end
    end
  end

  // blanking window, open from reset until input line 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b1;
    end else if (line_one) begin
      window_open <= 1'b0;
    end else if (frame_end) begin
      window_open <= 1'b1;
    end
  end

endmodule
