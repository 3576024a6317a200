module odp_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel_rst_n,
  input  logic        pix_valid,
  input  logic [29:0] pix_rgb,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,
  input  logic [11:0] rows_setting,
  input  logic [7:0]  groups_setting,
  input  logic        fetch_on,
  input  logic        writeback_on,
  output logic [11:0] frame_rows,
  output logic [7:0]  line_groups,
  output logic        frame_start,
  output logic        line_one,
  output logic        rows_done,
  output logic        line_err,
  output logic        tap_marker_next,
  output logic        tap_valid,
  output logic        tap_marker,
  output logic        tap_row0,
  output logic        tap_fetch_on,
  output logic        target_valid,
  output logic        target_marker,
  output logic        target_row0,
  output logic        target_writeback_on,
  output logic        target_frame_end,
  output logic [39:0] target
);

  typedef struct packed {
    logic       valid;
    logic       produce;
    logic       first;
    logic       last;
    logic       flush;
    logic       parity;
    logic       older_same;
    logic       fetch_on;
    logic       writeback_on;
    logic [1:0] phase;
  } stream_tag_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic row0;
    logic frame_end;
    logic writeback_on;
  } window_tag_t;

  // input register
  logic        in_valid;
  logic [29:0] in_rgb;
  logic        in_line_start;
  logic        in_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_rgb <= '0;
      in_line_start <= 1'b0;
      in_frame_start <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_rgb <= pix_rgb;
      in_line_start <= pix_line_start;
      in_frame_start <= pix_frame_start;
    end
  end

  // Pixels wait here while the line generator still completes a cut line or runs the flush line. A gap or
  // a full queue ends the queued line at its newest pixel, which is marked so that the generator completes
  // the line from there, as it does for a gap in the direct input.
  localparam int QUEUE_DEPTH = 16;

  logic [QUEUE_DEPTH-1:0] queue_frame_start;
  logic [QUEUE_DEPTH-1:0] queue_line_start;
  logic [QUEUE_DEPTH-1:0] queue_cut;
  logic [29:0]            queue_rgb [QUEUE_DEPTH];
  logic [3:0]             queue_read;
  logic [3:0]             queue_write;
  logic [3:0]             queue_tail;
  logic [4:0]             queue_count;
  logic                   queue_open;
  logic                   queued;
  logic                   consume;
  logic                   pop;
  logic                   room;
  logic                   keep;
  logic                   admit;
  logic                   push;
  logic                   mark_cut;

  // A line start that finds the queue full waits here with its pixel, so that its row is not lost, and
  // the rest of its line is dropped. It enters as soon as an entry is free, as a line cut at that pixel.
  // Line starts that come while one waits are counted and enter after it, each as a line of the same
  // pixel, because their own pixels never had room.
  logic [11:0]            waiting;
  logic [29:0]            waiting_rgb;
  logic                   waiting_frame_start;
  logic                   behind;
  logic                   hold;
  logic                   enter;

  // generator input, the oldest queued pixel or else the input register
  logic        head_valid;
  logic        head_line_start;
  logic        head_frame_start;
  logic        head_cut;
  logic [29:0] head_rgb;
  logic        head_start;

  assign queued = queue_count != 5'd0;
  assign queue_tail = queue_write - 4'd1;
  assign head_valid = queued || in_valid;
  assign head_line_start = queued ? queue_line_start[queue_read] : in_line_start;
  assign head_frame_start = queued ? queue_frame_start[queue_read] : in_frame_start;
  assign head_cut = queued && (queue_cut[queue_read] || (mark_cut && queue_count == 5'd1));
  assign head_rgb = queued ? queue_rgb[queue_read] : in_rgb;
  assign head_start = head_valid && head_line_start;

  // line generator
  logic        taking;
  logic        accepting;
  logic        flush_wait;
  logic        active;
  logic        flush_line;
  logic        cut;
  logic [9:0]  column;
  logic [11:0] line_index;
  logic [29:0] last_rgb;
  logic [15:0] since_start;
  logic [15:0] period;

  logic        live;
  logic        take_start;
  logic        take_pixel;
  logic        begin_frame;
  logic        begin_line;
  logic        extra_line;
  logic        begin_flush;
  logic        start;
  logic        gap;
  logic        cut_after;
  logic        emit;
  logic [11:0] next_index;
  logic [11:0] emit_index;
  logic [9:0]  emit_column;
  logic [29:0] emit_rgb;
  logic [9:0]  last_column;
  logic [11:0] start_rows;
  logic        last_line;

  // a line start is taken only by an idle generator, and the flush line goes ahead of a waiting one
  assign live = active && !flush_line && !cut;
  assign begin_flush = flush_wait && !active && ((since_start >= period) || head_start);
  assign take_start = head_start && !active && !begin_flush;
  assign begin_frame = take_start && head_frame_start;
  assign begin_line = take_start && !head_frame_start && taking && accepting;
  assign extra_line = take_start && !head_frame_start && taking && !accepting;
  assign start = begin_frame || begin_line;
  assign take_pixel = live && head_valid && !head_line_start;
  assign gap = live && !take_pixel;
  assign cut_after = head_cut && (start || (take_pixel && column != last_column));
  assign emit = start || begin_flush || active;
  assign next_index = begin_frame ? 12'd0 : line_index + 12'd1;
  assign emit_index = (start || begin_flush) ? next_index : line_index;
  assign emit_column = (start || begin_flush) ? 10'd0 : column;
  assign last_column = {line_groups - 8'd1, 2'b11};
  assign start_rows = begin_frame ? rows_setting : frame_rows;
  assign last_line = next_index == start_rows - 12'd1;

  // a cut line is completed with its last pixel
  assign emit_rgb = (start || take_pixel) ? head_rgb : last_rgb;

  // queue fill, pixels outside a line are dropped
  assign consume = head_valid && (!head_line_start || take_start);
  assign pop = queued && consume;
  assign room = (queue_count != 5'(QUEUE_DEPTH)) || pop;
  assign keep = in_valid && (in_line_start ? (queued || !take_start) : queue_open);
  assign behind = waiting != 12'd0;
  assign hold = keep && in_line_start && (behind || !room);
  assign enter = behind && room;
  assign admit = keep && room && !behind;
  assign push = enter || admit;
  assign mark_cut = queue_open && !push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_frame_start <= '0;
      queue_line_start <= '0;
      queue_cut <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_rgb[i] <= '0;
      end
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queue_open <= 1'b0;
    end else begin
      if (push) begin
        queue_frame_start[queue_write] <= behind ? waiting_frame_start : in_frame_start;
        queue_line_start[queue_write] <= behind || in_line_start;
        queue_cut[queue_write] <= behind;
        queue_rgb[queue_write] <= behind ? waiting_rgb : in_rgb;
        queue_write <= queue_write + 4'd1;
      end else if (mark_cut) begin
        queue_cut[queue_tail] <= 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(push) - 5'(pop);
      if (admit && in_line_start) begin
        queue_open <= 1'b1;
      end else if (mark_cut) begin
        queue_open <= 1'b0;
      end
    end
  end

  // line starts waiting for an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_rgb <= '0;
      waiting_frame_start <= 1'b0;
    end else begin
      if (hold && !enter) begin
        waiting <= waiting + 12'd1;
      end else if (enter && !hold) begin
        waiting <= waiting - 12'd1;
      end
      if (hold && !behind) begin
        waiting_rgb <= in_rgb;
        waiting_frame_start <= in_frame_start;
      end else if (enter) begin
        waiting_frame_start <= 1'b0;
      end
    end
  end

  // geometry of the frame in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_rows <= 12'd2160;
      line_groups <= 8'd240;
    end else if (begin_frame) begin
      frame_rows <= rows_setting;
      line_groups <= groups_setting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      accepting <= 1'b0;
      flush_wait <= 1'b0;
      active <= 1'b0;
      flush_line <= 1'b0;
      cut <= 1'b0;
      column <= '0;
      line_index <= '0;
      last_rgb <= '0;
    end else begin
      if (begin_frame) begin
        taking <= 1'b1;
      end
      if (start) begin
        accepting <= !last_line;
        flush_wait <= last_line;
      end else if (begin_flush) begin
        flush_wait <= 1'b0;
      end
      if (start || begin_flush) begin
        active <= 1'b1;
        flush_line <= begin_flush;
        cut <= cut_after;
        column <= 10'd1;
        line_index <= next_index;
      end else if (active) begin
        column <= column + 10'd1;
        if (column == last_column) begin
          active <= 1'b0;
        end
        if (gap || cut_after) begin
          cut <= 1'b1;
        end
      end
      if (emit) begin
        last_rgb <= emit_rgb;
      end
    end
  end

  // line period between the last two line starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
      period <= '0;
    end else if (start) begin
      since_start <= 16'd1;
      period <= since_start;
    end else if (since_start != 16'hffff) begin
      since_start <= since_start + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      line_one <= 1'b0;
      rows_done <= 1'b0;
      line_err <= 1'b0;
    end else begin
      frame_start <= begin_frame;
      line_one <= start && (next_index == 12'd1);
      rows_done <= begin_flush;
      line_err <= gap || cut_after || extra_line;
    end
  end

  // generated stream
  stream_tag_t g_tag;
  logic [7:0]  g_group;
  logic [29:0] g_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_tag <= '0;
      g_group <= '0;
      g_rgb <= '0;
    end else begin
      g_tag.valid <= emit;
      g_tag.produce <= emit_index != 12'd0;
      g_tag.first <= emit_column == 10'd0;
      g_tag.last <= emit_column == last_column;
      g_tag.flush <= begin_flush || (active && flush_line);
      g_tag.parity <= emit_index[0];
      g_tag.older_same <= emit_index == 12'd1;
      g_tag.fetch_on <= fetch_on;
      g_tag.writeback_on <= writeback_on;
      g_tag.phase <= emit_column[1:0];
      g_group <= emit_column[9:2];
      g_rgb <= emit_rgb;
    end
  end

  // line buffer: pair p holds the lines of parity p, ram 2p pixels 0 and 1,
  // ram 2p+1 pixels 2 and 3
  logic [29:0] assembly [3];
  logic        line_write;
  logic        line_read;
  logic [59:0] line_capture [4];

  stream_tag_t s1_tag;
  logic [9:0]  s1_luma;
  logic [9:0]  g_luma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly[0] <= '0;
      assembly[1] <= '0;
      assembly[2] <= '0;
    end else if (g_tag.valid) begin
      case (g_tag.phase)
        2'd0: assembly[0] <= g_rgb;
        2'd1: assembly[1] <= g_rgb;
        2'd2: assembly[2] <= g_rgb;
        default: ;
      endcase
    end
  end

  assign line_write = g_tag.valid && !g_tag.flush && (g_tag.phase == 2'd3);
  assign line_read = g_tag.valid && (g_tag.phase == 2'd0);

  logic [1:0]  line_enable;
  logic [1:0]  line_pair_write;
  logic [1:0]  line_pair_read;
  logic [7:0]  line_addr [2];
  logic [59:0] line_even_word [2];
  logic [59:0] line_odd_word [2];
  logic [63:0] line_read_data [4];

  // Every sram input comes from a register of the pair's own, loaded from the g stage. A driver shared
  // by both pairs runs round a strip end from one channel to the other, and the srams' data-in hold
  // delay then sits on that long net. A group is read in the cycle after its pixel 0 is in g and
  // written three cycles after the read. The registers are kept as cells of their own, because flat
  // synthesis would merge the two pairs' equal registers.
  for (genvar p = 0; p < 2; p++) begin : g_line_pair
    logic        write_next;
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  addr;
    logic [59:0] even_word;
    logic [59:0] odd_word;

    assign write_next = line_write && (g_tag.parity == 1'(p));

    (* keep *)
    always_ff @(posedge clk or negedge channel_rst_n[p]) begin
      if (!channel_rst_n[p]) begin
        enable <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
        addr <= '0;
        even_word <= '0;
        odd_word <= '0;
      end else begin
        enable <= line_read || write_next;
        write <= write_next;
        read <= line_read;
        addr <= g_group;
        even_word <= {assembly[1], assembly[0]};
        odd_word <= {g_rgb, assembly[2]};
      end
    end

    assign line_enable[p] = enable;
    assign line_pair_write[p] = write;
    assign line_pair_read[p] = read;
    assign line_addr[p] = addr;
    assign line_even_word[p] = even_word;
    assign line_odd_word[p] = odd_word;
  end

  odp_sram_256x64 u_line_ram_0 (
    .clk    (clk),
    .enable (line_enable[0]),
    .write  (line_pair_write[0]),
    .read   (line_pair_read[0]),
    .addr   (line_addr[0]),
    .wdata  ({4'd0, line_even_word[0]}),
    .rdata  (line_read_data[0])
  );

  odp_sram_256x64 u_line_ram_1 (
    .clk    (clk),
    .enable (line_enable[0]),
    .write  (line_pair_write[0]),
    .read   (line_pair_read[0]),
    .addr   (line_addr[0]),
    .wdata  ({4'd0, line_odd_word[0]}),
    .rdata  (line_read_data[1])
  );

  odp_sram_256x64 u_line_ram_2 (
    .clk    (clk),
    .enable (line_enable[1]),
    .write  (line_pair_write[1]),
    .read   (line_pair_read[1]),
    .addr   (line_addr[1]),
    .wdata  ({4'd0, line_even_word[1]}),
    .rdata  (line_read_data[2])
  );

  odp_sram_256x64 u_line_ram_3 (
    .clk    (clk),
    .enable (line_enable[1]),
    .write  (line_pair_write[1]),
    .read   (line_pair_read[1]),
    .addr   (line_addr[1]),
    .wdata  ({4'd0, line_odd_word[1]}),
    .rdata  (line_read_data[3])
  );

  // read data captured at the macros, the unused top bits are dropped
  logic [15:0] unused_line_bits;

  assign unused_line_bits = {line_read_data[3][63:60], line_read_data[2][63:60], line_read_data[1][63:60], line_read_data[0][63:60]};

  for (genvar p = 0; p < 2; p++) begin : g_line_capture
    always_ff @(posedge clk or negedge channel_rst_n[p]) begin
      if (!channel_rst_n[p]) begin
        line_capture[2*p] <= '0;
        line_capture[2*p+1] <= '0;
      end else begin
        line_capture[2*p] <= line_read_data[2*p][59:0];
        line_capture[2*p+1] <= line_read_data[2*p+1][59:0];
      end
    end
  end

  // current line luminance ahead of the buffered lines
  odp_luminance u_current_luma (
    .rgb  (g_rgb),
    .luma (g_luma)
  );

  stream_tag_t s2_tag;
  logic [9:0]  s2_luma;
  stream_tag_t s3_tag;
  logic [9:0]  s3_luma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_tag <= '0;
      s1_luma <= '0;
      s2_tag <= '0;
      s2_luma <= '0;
      s3_tag <= '0;
      s3_luma <= '0;
    end else begin
      s1_tag <= g_tag;
      s1_luma <= g_luma;
      s2_tag <= s1_tag;
      s2_luma <= s1_luma;
      s3_tag <= s2_tag;
      s3_luma <= s2_luma;
    end
  end

  // buffered lines: r-1 in the pair of the other parity, r-2 in the own pair
  logic [29:0] pair_pixel [2];
  logic [29:0] pair_held [2];
  logic [9:0]  pair_luma [2];
  logic [29:0] previous_rgb;
  logic [9:0]  previous_luma;
  logic [9:0]  older_luma;
  logic [9:0]  current_luma;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [59:0] half;

    assign half = s3_tag.phase[1] ? line_capture[2*p+1] : line_capture[2*p];
    assign pair_pixel[p] = s3_tag.phase[0] ? half[59:30] : half[29:0];

    odp_luminance u_luma (
      .rgb  (pair_held[p]),
      .luma (pair_luma[p])
    );
  end

  // Each pair's pixel is registered at its channel mouth. The two channels' mouths are 400 um apart, and the
  // selection between them with the luminance behind it does not fit one cycle with the wire between.
  stream_tag_t s4_tag;
  logic [9:0]  s4_luma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_held[0] <= '0;
      pair_held[1] <= '0;
      s4_tag <= '0;
      s4_luma <= '0;
    end else begin
      pair_held[0] <= pair_pixel[0];
      pair_held[1] <= pair_pixel[1];
      s4_tag <= s3_tag;
      s4_luma <= s3_luma;
    end
  end

  // row -1 repeats row 0, and the flush line repeats the last row
  assign previous_rgb = s4_tag.parity ? pair_held[0] : pair_held[1];
  assign previous_luma = s4_tag.parity ? pair_luma[0] : pair_luma[1];
  assign older_luma = s4_tag.older_same ? previous_luma : pair_luma[s4_tag.parity];
  assign current_luma = s4_tag.flush ? previous_luma : s4_luma;

  window_tag_t y_tag;
  logic        y_fetch_on;
  logic [9:0]  y_current;
  logic [9:0]  y_previous;
  logic [9:0]  y_older;
  logic [29:0] y_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_tag <= '0;
      y_fetch_on <= 1'b0;
      y_current <= '0;
      y_previous <= '0;
      y_older <= '0;
      y_rgb <= '0;
    end else begin
      y_tag.valid <= s4_tag.valid && s4_tag.produce;
      y_tag.first <= s4_tag.first;
      y_tag.last <= s4_tag.last;
      y_tag.row0 <= s4_tag.first && s4_tag.older_same;
      y_tag.frame_end <= s4_tag.flush && s4_tag.last;
      y_tag.writeback_on <= s4_tag.writeback_on;
      y_fetch_on <= s4_tag.fetch_on;
      y_current <= current_luma;
      y_previous <= previous_luma;
      y_older <= older_luma;
      y_rgb <= previous_rgb;
    end
  end

  assign tap_marker_next = s4_tag.valid && s4_tag.produce && s4_tag.first;
  assign tap_valid = y_tag.valid;
  assign tap_marker = y_tag.first;
  assign tap_row0 = y_tag.row0;
  assign tap_fetch_on = y_fetch_on;

  // vertical maximum
  logic [9:0] upper;
  logic [9:0] column_max;

  assign upper = (y_previous > y_older) ? y_previous : y_older;
  assign column_max = (y_current > upper) ? y_current : upper;

  window_tag_t w0_tag;
  logic [9:0]  w0_max;
  logic [29:0] w0_rgb;
  window_tag_t w1_tag;
  logic [9:0]  w1_max;
  logic [29:0] w1_rgb;
  logic [9:0]  w2_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_tag <= '0;
      w0_max <= '0;
      w0_rgb <= '0;
      w1_tag <= '0;
      w1_max <= '0;
      w1_rgb <= '0;
      w2_max <= '0;
    end else begin
      w0_tag <= y_tag;
      w0_max <= column_max;
      w0_rgb <= y_rgb;
      w1_tag <= w0_tag;
      w1_max <= w0_max;
      w1_rgb <= w0_rgb;
      w2_max <= w1_max;
    end
  end

  // horizontal maximum centred on w1, edge columns replicated
  logic [9:0] left;
  logic [9:0] right;
  logic [9:0] side_max;
  logic [9:0] window_max;

  assign left = w1_tag.first ? w1_max : w2_max;
  assign right = w1_tag.last ? w1_max : w0_max;
  assign side_max = (left > right) ? left : right;
  assign window_max = (w1_max > side_max) ? w1_max : side_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_marker <= 1'b0;
      target_row0 <= 1'b0;
      target_writeback_on <= 1'b0;
      target_frame_end <= 1'b0;
      target <= '0;
    end else begin
      target_valid <= w1_tag.valid;
      target_marker <= w1_tag.valid && w1_tag.first;
      target_row0 <= w1_tag.valid && w1_tag.row0;
      target_writeback_on <= w1_tag.writeback_on;
      target_frame_end <= w1_tag.valid && w1_tag.frame_end;
      target <= {window_max, w1_rgb};
    end
  end

endmodule
