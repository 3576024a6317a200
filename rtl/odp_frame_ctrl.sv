module odp_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       line_one,
  input  logic       rows_done,
  input  logic       flush_entry,
  input  logic       frame_end,
  input  logic       mclk_ready,
  input  logic       writeback_late,
  input  logic [1:0] late_frame,
  input  logic [11:0] frame_rows,
  input  logic       row_fetched,
  input  logic       row_entered,
  input  logic       row_draining,
  output logic       window_open,
  output logic       fetch_on,
  output logic       writeback_on,
  output logic       row_fetch_on
);

  // The last rows of a frame drain while the next frame is solved, so a late row is charged to its frame
  // by number. Frames are numbered at input line 1, where row 0 enters, and the writeback numbers them
  // at row 0 the same way.
  logic [1:0] frame_number;
  logic       rows_started;
  logic [1:0] late_age;
  logic       late_current;
  logic       late_previous;

  assign late_age = frame_number - late_frame;
  assign late_current = writeback_late && rows_started && (late_age == 2'd0);
  assign late_previous = writeback_late && (late_age == (rows_started ? 2'd1 : 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      rows_started <= 1'b0;
    end else if (frame_start) begin
      rows_started <= 1'b0;
    end else if (line_one) begin
      frame_number <= frame_number + 2'd1;
      rows_started <= 1'b1;
    end
  end

  // A frame fetches only if every row of the previous frame was written back with the mclk domain
  // ready. A late row or an mclk reset that comes after the frame start turns fetch off for the rows
  // still to come, because they may read what the previous frame left unwritten.
  logic written;
  logic solved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      writeback_on <= 1'b0;
      written <= 1'b0;
      solved <= 1'b0;
    end else if (frame_start) begin
      fetch_on <= written && solved && mclk_ready && !late_current;
      writeback_on <= mclk_ready;
      written <= mclk_ready;
      solved <= 1'b0;
    end else begin
      if (!mclk_ready || late_previous) begin
        fetch_on <= 1'b0;
      end
      if (!mclk_ready || late_current) begin
        written <= 1'b0;
      end
      if (!mclk_ready) begin
        writeback_on <= 1'b0;
      end
      if (rows_done) begin
        solved <= 1'b1;
      end
    end
  end

  // A row reads the row of the previous frame that swapped FRAME_ROWS of that frame's swaps before it. Rows
  // leave the writeback in order, so that row is not yet written back while that many rows are open: in the
  // solver, in the writeback's assembly half or still draining. A row cut short stays open in the cycle of
  // its late report, until fetch_on falls.
  logic [3:0] rows_solving;
  logic [3:0] rows_last;
  logic [3:0] previous_last;
  logic [4:0] rows_open;

  assign rows_open = 5'd1 + 5'(rows_solving) + 5'(row_draining) + 5'(writeback_late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_solving <= '0;
      rows_last <= '0;
      previous_last <= '0;
      row_fetch_on <= 1'b0;
    end else begin
      rows_solving <= rows_solving + 4'(row_fetched) - 4'(row_entered);
      // last row index of this frame and of the frame before, held at 15, above the open rows possible
      if (line_one) begin
        rows_last <= (frame_rows[11:4] != 8'd0) ? 4'd15 : frame_rows[3:0] - 4'd1;
        previous_last <= rows_last;
      end
      row_fetch_on <= fetch_on && (rows_open <= 5'(previous_last));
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
