module odp_frame_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic line_one,
  input  logic rows_done,
  input  logic flush_entry,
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

  // Blanking window, open from reset until input line 1. Flush lines of short frames overlap in the
  // pipeline, so the window opens only at the end of the last flush line in flight, and not at all if
  // input line 1 of the next frame came after that flush line started. Flush lines are counted from
  // their entry into the iterations, because a flush line cut short by a frame start never ends.
  logic       flush_waiting;
  logic [1:0] flushes;
  logic       line_one_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_waiting <= 1'b0;
      flushes <= '0;
      line_one_seen <= 1'b0;
    end else begin
      if (rows_done) begin
        flush_waiting <= 1'b1;
      end else if (flush_entry) begin
        flush_waiting <= 1'b0;
      end
      if (flush_entry && !frame_end) begin
        flushes <= flushes + 2'd1;
      end else if (frame_end && !flush_entry) begin
        flushes <= flushes - 2'd1;
      end
      if (rows_done) begin
        line_one_seen <= 1'b0;
      end else if (line_one) begin
        line_one_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b1;
    end else if (line_one) begin
      window_open <= 1'b0;
    end else if (frame_end && (flushes == 2'd1) && !flush_entry && !flush_waiting && !rows_done && !line_one_seen) begin
      window_open <= 1'b1;
    end
  end

endmodule
