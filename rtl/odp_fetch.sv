module odp_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_rst_n,
  input  logic [11:0] frame_rows,
  input  logic [7:0]  line_groups,
  input  logic        mclk_ready,
  input  logic        fetch_valid,
  input  logic [66:0] fetch_data,
  output logic        fetch_pop,
  output logic [1:0]  restart_frame,
  input  logic        frame_start,
  input  logic        tap_marker_next,
  input  logic        tap_valid,
  input  logic        tap_marker,
  input  logic        tap_row0,
  input  logic        tap_fetch_on,
  input  logic        row_fetch_on,
  output logic [39:0] state,
  output logic        state_valid,
  output logic        fetch_late
);

  // geometry copied a cycle late to keep the path from the registers short. It changes
  // only in the blanking window, before the frame start that row 0's words wait for.
  logic [11:0] last_row_index;
  logic [7:0]  last_group_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_index <= 12'd2159;
      last_group_index <= 8'd239;
    end else begin
      last_row_index <= frame_rows - 12'd1;
      last_group_index <= line_groups - 8'd1;
    end
  end

  // ping-pong, the ram selected by half is read and the other one filled
  logic        half;
  logic        swap;
  logic        advance;
  logic [11:0] fill_row;
  logic [7:0]  fill_count;
  logic        fill_done;
  logic        fill_open;
  logic        fill_last;
  logic [11:0] row_now;
  logic        last_row;
  logic        row0_open;
  logic        read_ok;
  logic        read_use;

  assign swap = tap_valid && tap_marker;
  assign row_now = tap_row0 ? 12'd0 : fill_row;
  assign last_row = row_now == last_row_index;
  assign read_ok = fill_done && (fill_row == row_now);
  assign fill_open = (fill_row != 12'd0) || row0_open;
  assign fill_last = fill_row == last_row_index;

  // The frame being filled moves on at its last row's swap. A frame start that
  // comes before that swap ends the cut frame there, so that its stream turns
  // late and the next frame's row 0 can fill.
  assign advance = (swap && last_row) || (frame_start && row0_open);

  // Frames are counted modulo 4. A restarting rd_first goes to the frame being
  // filled, or to the next one from its last row's swap on. That frame crosses
  // to MCLK in Gray code and returns with the word, so that a word held in the
  // FIFO keeps the frame it was transferred for.
  logic [1:0]  fill_frame;
  logic [1:0]  target_frame;
  logic [1:0]  word_frame;
  logic [1:0]  word_distance;

  assign target_frame = fill_frame + {1'b0, fill_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_frame <= '0;
      restart_frame <= '0;
    end else begin
      if (advance) begin
        fill_frame <= fill_frame + 2'd1;
      end
      restart_frame <= target_frame ^ (target_frame >> 1);
    end
  end

  assign word_frame = fetch_data[66:65];
  assign word_distance = word_frame - fill_frame;

  // stream position counted from rd_first, with its frame relative to the
  // frame being filled: late, current or next
  logic        seen_first;
  logic [11:0] stream_row;
  logic [7:0]  stream_group;
  logic        stream_late;
  logic        stream_next;
  logic        stream_boundary;
  logic        word_first;
  logic [11:0] word_row;
  logic [7:0]  word_group;
  logic        word_last_group;
  logic        word_wrap;
  logic        first_late;
  logic        first_next;
  logic        first_write;
  logic        first_wait;
  logic        other_write;
  logic        other_wait;
  logic        stale;
  logic        word_late;
  logic        word_wait;
  logic        fill_write;
  logic        base_late;
  logic        base_next;
  logic [7:0]  count_base;

  // an rd_first that follows a complete frame starts the frame after it, any
  // other one restarts the stream at the frame it carries
  assign stream_boundary = seen_first && (stream_row == 12'd0) && (stream_group == 8'd0);
  assign first_late = stream_boundary ? stream_late : word_distance[1];
  assign first_next = stream_boundary ? stream_next : (word_distance == 2'd1);
  assign first_write = !first_late && !first_next && (fill_row == 12'd0) && row0_open;
  assign first_wait = first_next || (!first_late && (fill_row == 12'd0) && !row0_open);

  // words of a row ahead of the fill row wait, words of a passed row are dropped
  assign other_write = seen_first && !stream_late && !stream_next && (stream_row == fill_row) && fill_open;
  assign other_wait = seen_first && (stream_next || (!stream_late && ((stream_row > fill_row)
                      || ((stream_row == fill_row) && !fill_open))));

  // the comparisons use registers only, the word's first flag selects late
  assign word_first = fetch_data[64];
  assign word_row = word_first ? 12'd0 : stream_row;
  assign word_group = word_first ? 8'd0 : stream_group;
  assign word_last_group = word_first ? (last_group_index == 8'd0) : (stream_group == last_group_index);
  assign word_wrap = word_last_group && (word_row == last_row_index);
  assign word_late = word_first ? first_late : stream_late;
  assign word_wait = word_first ? first_wait : other_wait;
  assign stale = !seen_first && !word_first;

  // no word is taken around a swap, so that the registered fill write never meets the read
  assign fetch_pop = fetch_valid && !swap && !tap_marker_next && !word_wait;
  assign fill_write = fetch_pop && (word_first ? first_write : other_write);

  // a frame's last word moves the position on to the next frame
  always_comb begin
    if (fetch_pop && !stale) begin
      base_late = word_late && !word_wrap;
      base_next = !word_late && word_wrap;
    end else begin
      base_late = stream_late;
      base_next = stream_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_first <= 1'b0;
      stream_row <= '0;
      stream_group <= '0;
      stream_late <= 1'b0;
      stream_next <= 1'b0;
    end else begin
      if (!mclk_ready) begin
        seen_first <= 1'b0;
      end else if (fetch_pop && word_first) begin
        seen_first <= 1'b1;
      end
      if (fetch_pop && !stale) begin
        if (word_last_group) begin
          stream_group <= 8'd0;
          stream_row <= word_wrap ? 12'd0 : word_row + 12'd1;
        end else begin
          stream_group <= word_group + 8'd1;
          stream_row <= word_row;
        end
      end
      // a stream is taken as at most one frame late
      if (advance) begin
        stream_late <= !base_next;
        stream_next <= 1'b0;
      end else begin
        stream_late <= base_late;
        stream_next <= base_next;
      end
    end
  end

  // words written into the fill row since its swap or the last rd_first taken;
  // the row is valid once every group has been written
  assign count_base = (fetch_pop && word_first) ? 8'd0 : fill_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      fill_row <= '0;
      fill_count <= '0;
      fill_done <= 1'b0;
      row0_open <= 1'b0;
      read_use <= 1'b0;
      fetch_late <= 1'b0;
    end else begin
      fetch_late <= swap && tap_fetch_on && !read_ok;
      // row 0 of the next frame is counted in the new geometry, so its words
      // wait for the frame start, before which a geometry write has landed
      if (frame_start) begin
        row0_open <= 1'b1;
      end else if (swap && last_row) begin
        row0_open <= 1'b0;
      end
      if (swap) begin
        half <= !half;
        read_use <= read_ok && tap_fetch_on && row_fetch_on;
      end
      if (advance) begin
        fill_row <= 12'd0;
      end else if (swap) begin
        fill_row <= row_now + 12'd1;
      end
      if (advance || swap) begin
        fill_count <= '0;
        fill_done <= 1'b0;
      end else if (fill_write) begin
        fill_count <= count_base + 8'd1;
        fill_done <= word_last_group && (count_base == last_group_index);
      end else if (fetch_pop && word_first) begin
        fill_count <= '0;
        fill_done <= 1'b0;
      end
    end
  end

  // read one word per group ahead of the solver
  logic [9:0] column_next;
  logic [9:0] column_now;
  logic       read_enable;
  logic       read_half;
  logic       use_now;

  assign column_now = tap_marker ? 10'd0 : column_next;
  assign read_enable = tap_valid && (column_now[1:0] == 2'd0);
  assign read_half = swap ? !half : half;
  assign use_now = swap ? (read_ok && tap_fetch_on && row_fetch_on) : read_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_next <= '0;
    end else if (tap_valid) begin
      column_next <= column_now + 10'd1;
    end
  end

  // fill write registered in front of the macros
  logic [1:0]  fill_ram_write;
  logic [7:0]  fill_addr;
  logic [63:0] fill_word;
  logic [1:0]  ram_read;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_read_data [2];
  logic [63:0] capture [2];

  // the registers on the macros' own nets are placed in the channel and reset with it
  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      fill_ram_write <= '0;
      fill_word <= '0;
    end else begin
      fill_ram_write[0] <= fill_write && half;
      fill_ram_write[1] <= fill_write && !half;
      fill_word <= fetch_data[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_addr <= '0;
    end else begin
      fill_addr <= word_group;
    end
  end

  assign ram_read[0] = read_enable && !read_half;
  assign ram_read[1] = read_enable && read_half;
  assign ram_addr[0] = fill_ram_write[0] ? fill_addr : column_now[9:2];
  assign ram_addr[1] = fill_ram_write[1] ? fill_addr : column_now[9:2];

  odp_sram_256x64 u_fetch_ram_0 (
    .clk    (clk),
    .enable (fill_ram_write[0] || ram_read[0]),
    .write  (fill_ram_write[0]),
    .read   (!fill_ram_write[0]),
    .addr   (ram_addr[0]),
    .wdata  (fill_word),
    .rdata  (ram_read_data[0])
  );

  odp_sram_256x64 u_fetch_ram_1 (
    .clk    (clk),
    .enable (fill_ram_write[1] || ram_read[1]),
    .write  (fill_ram_write[1]),
    .read   (!fill_ram_write[1]),
    .addr   (ram_addr[1]),
    .wdata  (fill_word),
    .rdata  (ram_read_data[1])
  );

  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      capture[0] <= '0;
      capture[1] <= '0;
    end else begin
      capture[0] <= ram_read_data[0];
      capture[1] <= ram_read_data[1];
    end
  end

  // 2:1 decode aligned with the solver input
  logic       f1_valid;
  logic [1:0] f1_phase;
  logic       f1_half;
  logic       f1_use;
  logic       f2_valid;
  logic [1:0] f2_phase;
  logic       f2_half;
  logic       f2_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_phase <= '0;
      f1_half <= 1'b0;
      f1_use <= 1'b0;
      f2_valid <= 1'b0;
      f2_phase <= '0;
      f2_half <= 1'b0;
      f2_use <= 1'b0;
    end else begin
      f1_valid <= tap_valid;
      f1_phase <= column_now[1:0];
      f1_half <= read_half;
      f1_use <= use_now;
      f2_valid <= f1_valid;
      f2_phase <= f1_phase;
      f2_half <= f1_half;
      f2_use <= f1_use;
    end
  end

  logic [63:0] word;
  logic [15:0] codes;
  logic [39:0] decoded;

  assign word = f2_half ? capture[1] : capture[0];
  assign codes = word[16*f2_phase +: 16];

  for (genvar c = 0; c < 4; c++) begin : g_decode
    logic [3:0] code;

    assign code = codes[4*c +: 4];
    assign decoded[10*c +: 10] = {code, code, code[3:2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      state_valid <= 1'b0;
    end else begin
      state <= decoded;
      state_valid <= f2_valid && f2_use;
    end
  end

endmodule
