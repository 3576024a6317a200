module odp_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_rst_n,
  input  logic [7:0]  line_groups,
  input  logic        mclk_ready,
  input  logic        predict_valid,
  input  logic        predict_marker,
  input  logic        predict_row0,
  input  logic        predict_writeback_on,
  input  logic [39:0] predict,
  output logic        wb_push,
  output logic [64:0] wb_data,
  input  logic        wb_full,
  output logic        writeback_late,
  output logic [1:0]  late_frame,
  output logic        row_entered,
  output logic        row_draining
);

  // 2:1 encode of the predicted states
  // The entry register holds the codes, so that each assembly bit is one multiplexer from a flop. Encoded
  // behind the register, the logic settled on both sides of a strip and its nets ran round the strip ends.
  logic [15:0] predict_codes;

  // nearest code, decoded as 17 a code; (255 + 8) / 17 is 15, so no clamp is needed
  for (genvar c = 0; c < 4; c++) begin : g_encode
    logic [8:0] rounded;
    logic [1:0] unused_bits;

    assign rounded = {1'b0, predict[10*c+2 +: 8]} + 9'd8;
    assign predict_codes[4*c +: 4] = 4'(rounded / 9'd17);
    assign unused_bits = predict[10*c +: 2];
  end

  // entry register at the channel mouth
  logic        in_valid;
  logic        in_marker;
  logic        in_row0;
  logic        in_writeback_on;
  logic [15:0] codes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_marker <= 1'b0;
      in_row0 <= 1'b0;
      in_writeback_on <= 1'b0;
      codes <= '0;
    end else begin
      in_valid <= predict_valid;
      in_marker <= predict_marker;
      in_row0 <= predict_row0;
      in_writeback_on <= predict_writeback_on;
      codes <= predict_codes;
    end
  end

  // group assembly into the write half
  logic       swap;
  logic [9:0] column_next;
  logic [9:0] column_now;
  logic       write_half;
  logic       write_half_now;
  logic       row_on;
  logic       row_on_now;
  logic       row_first;
  logic       ram_write;
  logic [15:0] assembly [4];

  assign swap = in_valid && in_marker;
  assign column_now = in_marker ? 10'd0 : column_next;
  assign write_half_now = swap ? !write_half : write_half;
  assign row_on_now = swap ? in_writeback_on : row_on;
  assign ram_write = in_valid && (column_now[1:0] == 2'd3) && row_on_now && mclk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_next <= '0;
    end else if (in_valid) begin
      column_next <= column_now + 10'd1;
    end
  end

  // Each assembly word loads on a registered enable, decoded a cycle ahead from the entry register's
  // inputs. Decoded from in_valid and the column after the entry register, the enables crossed the
  // channel in the cycle that loads the word and missed setup at the slow corner.
  logic [1:0] column_after;
  logic [1:0] load_column;
  logic [3:0] assembly_load;

  assign column_after = in_valid ? column_now[1:0] + 2'd1 : column_next[1:0];
  assign load_column = predict_marker ? 2'd0 : column_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_load <= '0;
    end else begin
      assembly_load[0] <= predict_valid && (load_column == 2'd0);
      assembly_load[1] <= predict_valid && (load_column == 2'd1);
      assembly_load[2] <= predict_valid && (load_column == 2'd2);
      assembly_load[3] <= predict_valid && (load_column == 2'd3);
    end
  end

  // the assembly drives the macros' write data, so it sits in the channel and resets with it
  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      assembly[0] <= '0;
      assembly[1] <= '0;
      assembly[2] <= '0;
      assembly[3] <= '0;
    end else begin
      if (assembly_load[0]) assembly[0] <= codes;
      if (assembly_load[1]) assembly[1] <= codes;
      if (assembly_load[2]) assembly[2] <= codes;
      if (assembly_load[3]) assembly[3] <= codes;
    end
  end

  // drain of the completed row, replayed from the word that met a full fifo
  logic       drain_active;
  logic       drain_half;
  logic       drain_row0;
  logic [1:0] row_frame;
  logic [1:0] drain_frame;
  logic [7:0] row_last_group;
  logic [7:0] drain_last_group;
  logic [7:0] next_addr;
  logic [7:0] issue_addr;
  logic       issue;
  logic       stall;
  logic       push;
  logic       read_valid;
  logic [7:0] read_addr;
  logic       word_valid;
  logic [7:0] word_addr;

  assign push = word_valid && drain_active && mclk_ready && !wb_full;
  assign stall = word_valid && !push;
  assign issue_addr = stall ? word_addr : next_addr;
  assign issue = drain_active && mclk_ready && !swap && (issue_addr <= drain_last_group);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      row_on <= 1'b0;
      row_first <= 1'b0;
      drain_active <= 1'b0;
      drain_half <= 1'b0;
      drain_row0 <= 1'b0;
      row_frame <= '0;
      drain_frame <= '0;
      row_last_group <= '0;
      drain_last_group <= '0;
      writeback_late <= 1'b0;
      late_frame <= '0;
    end else begin
      writeback_late <= swap && drain_active;
      late_frame <= drain_frame;
      if (swap) begin
        write_half <= !write_half;
        row_on <= in_writeback_on && mclk_ready;
        row_first <= in_row0;
        drain_active <= row_on && mclk_ready;
        drain_half <= write_half;
        drain_row0 <= row_first;
        // frames are numbered at row 0 as the frame control numbers them at input line 1
        row_frame <= in_row0 ? row_frame + 2'd1 : row_frame;
        drain_frame <= row_frame;
        // the last row of a frame drains after the window opens, so each row keeps its own length
        row_last_group <= line_groups - 8'd1;
        drain_last_group <= row_last_group;
      end else begin
        if (!mclk_ready) begin
          row_on <= 1'b0;
          drain_active <= 1'b0;
        end else if (push && (word_addr == drain_last_group)) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= '0;
      read_valid <= 1'b0;
      read_addr <= '0;
      word_valid <= 1'b0;
      word_addr <= '0;
    end else if (swap) begin
      next_addr <= '0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      next_addr <= issue ? issue_addr + 8'd1 : issue_addr;
      read_valid <= issue;
      read_addr <= issue_addr;
      word_valid <= read_valid && !stall;
      word_addr <= read_addr;
    end
  end

  // ping-pong rams
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write_half;
  logic [7:0]  write_addr;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_wdata;
  logic [63:0] ram_read_data [2];
  logic [63:0] capture [2];

  // the group is written the cycle after its last pixel, from registers. When that cycle
  // holds the next row's marker, the swap blocks the drain's first read, so the write of
  // the row's last group never meets a read of the same ram.
  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      ram_write_half <= '0;
      write_addr <= '0;
    end else begin
      ram_write_half[0] <= ram_write && !write_half_now;
      ram_write_half[1] <= ram_write && write_half_now;
      write_addr <= column_now[9:2];
    end
  end

  assign ram_enable[0] = ram_write_half[0] || (issue && !drain_half);
  assign ram_enable[1] = ram_write_half[1] || (issue && drain_half);
  assign ram_addr[0] = ram_write_half[0] ? write_addr : issue_addr;
  assign ram_addr[1] = ram_write_half[1] ? write_addr : issue_addr;
  assign ram_wdata = {assembly[3], assembly[2], assembly[1], assembly[0]};

  odp_sram_256x64 u_wb_ram_0 (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (ram_write_half[0]),
    .read   (!ram_write_half[0]),
    .addr   (ram_addr[0]),
    .wdata  (ram_wdata),
    .rdata  (ram_read_data[0])
  );

  odp_sram_256x64 u_wb_ram_1 (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (ram_write_half[1]),
    .read   (!ram_write_half[1]),
    .addr   (ram_addr[1]),
    .wdata  (ram_wdata),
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

  assign row_entered = swap;
  assign row_draining = drain_active;
  assign wb_push = push;
  assign wb_data = {drain_row0 && (word_addr == 8'd0), drain_half ? capture[1] : capture[0]};

endmodule
