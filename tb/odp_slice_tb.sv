`timescale 1ns/1ps

module odp_slice_tb;

  localparam int MAX_PIX   = 16384;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_SLOTS = 160;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_LIST  = 256;

  localparam int P = 0;
  localparam int M = 1;
  localparam int O = 2;
  localparam int R = 3;

  localparam logic [3:0] ALL_RESETS = 4'b1111;
  localparam logic [15:0] ID_VALUE = 16'h0d55;
  localparam int SOLVER_ITERATIONS = 2;
  localparam int LINE_QUEUE = 16;

  localparam logic [7:0] A_ID          = 8'h00;
  localparam logic [7:0] A_STATUS      = 8'h01;
  localparam logic [7:0] A_IRQ_ENABLE  = 8'h02;
  localparam logic [7:0] A_TIMEOUT     = 8'h03;
  localparam logic [7:0] A_FRAME_ROWS  = 8'h10;
  localparam logic [7:0] A_LINE_GROUPS = 8'h11;
  localparam logic [7:0] A_BACK_MIN    = 8'h12;
  localparam logic [7:0] A_GAIN_BACK   = 8'h16;
  localparam logic [7:0] A_GAIN_FRONT  = 8'h17;
  localparam logic [7:0] A_PSTATUS     = 8'h20;
  localparam logic [7:0] A_BACK_TABLE  = 8'h40;
  localparam logic [7:0] A_FRONT_TABLE = 8'h60;

  // ports
  logic        pclk = 1'b0;
  logic        oclk = 1'b0;
  logic        mclk = 1'b0;
  logic        rclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        pclk_rst_n = 1'b1;
  logic        oclk_rst_n = 1'b1;
  logic        mclk_rst_n = 1'b1;
  logic        rclk_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [29:0] pix_rgb = '0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        drv_valid;
  logic        drv_ready = 1'b1;
  logic [39:0] drv_data;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic        rd_valid = 1'b0;
  logic        rd_ready;
  logic [63:0] rd_data = '0;
  logic        rd_first = 1'b0;
  logic        wr_valid;
  logic        wr_ready = 1'b1;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  odp_slice dut (.*);

  // run state
  string test_name = "";
  int    seed = 1;
  int    errors = 0;
  int    shown = 0;
  bit    finished = 1'b0;
  bit    check_on = 1'b0;
  bit    clocks_go = 1'b0;
  real   watchdog_ns = 1.0e6;

  function automatic void fail(input string msg);
    errors++;
    if (shown < 40 && !finished) begin
      shown++;
      $display("BENCH FAIL at %0.2f ns: %s", $realtime, msg);
    end
  endfunction

  function automatic string pick(input bit condition, input string when_set, input string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic void fatal(input string msg);
    if (!finished) begin
      $display("BENCH FAIL at %0.2f ns: %s", $realtime, msg);
      finished = 1'b1;
    end
    $finish;
  endfunction

  // clocks
  real pclk_period = 7.27;
  real oclk_period = 7.27;
  real mclk_period = 10.0;
  real rclk_period = 40.0;
  real scan_period = 40.0;
  real oclk_phase = 0.0;
  bit  pclk_on = 1'b1;
  bit  oclk_on = 1'b1;
  bit  mclk_on = 1'b1;
  bit  rclk_on = 1'b1;

  // edges are placed on an absolute grid, so a period that is not a whole
  // number of picoseconds keeps its mean frequency
  initial begin : pclk_source
    real edge_time;
    wait (clocks_go);
    edge_time = $realtime;
    forever begin
      if (!pclk_on) begin
        wait (pclk_on);
        edge_time = $realtime;
      end
      edge_time += pclk_period / 2.0;
      #(edge_time - $realtime);
      pclk = ~pclk;
    end
  end

  initial begin : oclk_source
    real edge_time;
    wait (clocks_go);
    #(oclk_phase);
    edge_time = $realtime;
    forever begin
      if (!oclk_on) begin
        wait (oclk_on);
        edge_time = $realtime;
      end
      edge_time += oclk_period / 2.0;
      #(edge_time - $realtime);
      oclk = ~oclk;
    end
  end

  initial begin : mclk_source
    real edge_time;
    wait (clocks_go);
    #(1.3);
    edge_time = $realtime;
    forever begin
      if (!mclk_on) begin
        wait (mclk_on);
        edge_time = $realtime;
      end
      edge_time += mclk_period / 2.0;
      #(edge_time - $realtime);
      mclk = ~mclk;
    end
  end

  initial begin : rclk_source
    real edge_time;
    wait (clocks_go);
    #(3.1);
    edge_time = $realtime;
    forever begin
      if (!rclk_on) begin
        wait (rclk_on);
        edge_time = $realtime;
      end
      edge_time += rclk_period / 2.0;
      #(edge_time - $realtime);
      rclk = ~rclk;
    end
  end

  initial begin : scan_clk_source
    wait (clocks_go);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fatal($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
  end

  // vectors, with lg and rows the geometry of vector frame 0
  int          lg;
  int          rows;
  int          nframes;
  int          line_pixels;
  int          frame_groups [MAX_FRAMES];
  int          frame_rows [MAX_FRAMES];
  int          frame_pixel_base [MAX_FRAMES];
  int          frame_word_base [MAX_FRAMES];
  logic [31:0] geometry_mem [0:2];
  logic [29:0] pix_mem [0:MAX_PIX-1];
  logic [39:0] drvf_mem [0:MAX_PIX-1];
  logic [39:0] drvs_mem [0:MAX_PIX-1];
  logic [63:0] rd_mem [0:MAX_WORDS-1];
  logic [63:0] wrf_mem [0:MAX_WORDS-1];
  logic [63:0] wrs_mem [0:MAX_WORDS-1];
  logic [23:0] reg_write_mem [0:MAX_LIST-1];
  logic [23:0] table_write_mem [0:MAX_LIST-1];
  int          n_reg_writes;
  int          n_table_writes;

  function automatic bit is_hex(input int c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "_";
  endfunction

  function automatic bit is_space(input int c);
    return c == " " || c == 9 || c == 10 || c == 13;
  endfunction

  // a line that is neither data nor comment stops the run
  function automatic int count_entries(input string path);
    int    fd;
    int    n;
    int    i;
    int    c;
    bit    in_token;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    n = 0;
    while ($fgets(line, fd) > 0) begin
      in_token = 1'b0;
      for (i = 0; i < line.len(); i++) begin
        c = line.getc(i);
        if (c == "/" && i + 1 < line.len() && line.getc(i + 1) == "/") begin
          break;
        end
        if (is_hex(c)) begin
          if (!in_token) begin
            n++;
          end
          in_token = 1'b1;
        end else if (is_space(c)) begin
          in_token = 1'b0;
        end else begin
          $fclose(fd);
          fatal($sformatf("unparsed line in %s: %s", path, line));
          return -1;
        end
      end
    end
    $fclose(fd);
    return n;
  endfunction

  function automatic int check_file(input string path, input int expected, input int limit);
    int n;
    n = count_entries(path);
    if (n < 0) begin
      fatal($sformatf("missing vector file %s", path));
    end
    if (expected >= 0 && n != expected) begin
      fatal($sformatf("%s has %0d entries, expected %0d", path, n, expected));
    end
    if (n > limit) begin
      fatal($sformatf("%s has %0d entries, more than the bench holds (%0d)", path, n, limit));
    end
    return n;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    n;
    dir = {"tests/cases/", name, "/"};
    void'(check_file({dir, "geometry.hex"}, 3, 3));
    $readmemh({dir, "geometry.hex"}, geometry_mem);
    lg = int'(geometry_mem[0]);
    rows = int'(geometry_mem[1]);
    nframes = int'(geometry_mem[2]);
    if (lg < 2 || lg > 240 || rows < 2 || rows > 2160 || nframes < 1 || nframes > MAX_FRAMES) begin
      fatal($sformatf("case %s: geometry %0d groups, %0d rows, %0d frames is out of range", name, lg, rows, nframes));
    end
    line_pixels = 4 * lg;

    n = check_file({dir, "regs.hex"}, -1, MAX_LIST);
    $readmemh({dir, "regs.hex"}, reg_write_mem);
    if (n < 1 || reg_write_mem[n - 1] != 24'hffffff) begin
      fatal($sformatf("%sregs.hex does not end with ffffff", dir));
    end
    n_reg_writes = n - 1;

    n = check_file({dir, "table_writes.hex"}, -1, MAX_LIST);
    $readmemh({dir, "table_writes.hex"}, table_write_mem);
    if (n < 1 || table_write_mem[n - 1] != 24'hffffff) begin
      fatal($sformatf("%stable_writes.hex does not end with ffffff", dir));
    end
    n_table_writes = n - 1;

    // a geometry write k applies from vector frame k+1 on
    frame_groups[0] = lg;
    frame_rows[0] = rows;
    for (int v = 1; v < nframes; v++) begin
      frame_groups[v] = frame_groups[v - 1];
      frame_rows[v] = frame_rows[v - 1];
      if (v - 1 < n_table_writes && table_write_mem[v - 1][23:16] == A_LINE_GROUPS) frame_groups[v] = int'(table_write_mem[v - 1][7:0]);
      if (v - 1 < n_table_writes && table_write_mem[v - 1][23:16] == A_FRAME_ROWS) frame_rows[v] = int'(table_write_mem[v - 1][11:0]);
      if (frame_groups[v] < 2 || frame_groups[v] > 240 || frame_rows[v] < 2 || frame_rows[v] > 2160) begin
        fatal($sformatf("case %s: vector frame %0d has %0d groups and %0d rows, out of range", name, v, frame_groups[v], frame_rows[v]));
      end
    end
    frame_pixel_base[0] = 0;
    frame_word_base[0] = 0;
    for (int v = 1; v < nframes; v++) begin
      frame_pixel_base[v] = frame_pixel_base[v - 1] + 4 * frame_rows[v - 1] * frame_groups[v - 1];
      frame_word_base[v] = frame_word_base[v - 1] + frame_rows[v - 1] * frame_groups[v - 1];
    end
    n = frame_word_base[nframes - 1] + frame_rows[nframes - 1] * frame_groups[nframes - 1];

    void'(check_file({dir, "pix.hex"}, 4 * n, MAX_PIX));
    void'(check_file({dir, "drv_fetched.hex"}, 4 * n, MAX_PIX));
    void'(check_file({dir, "drv_settled.hex"}, 4 * n, MAX_PIX));
    void'(check_file({dir, "rd.hex"}, n, MAX_WORDS));
    void'(check_file({dir, "wr_fetched.hex"}, n, MAX_WORDS));
    void'(check_file({dir, "wr_settled.hex"}, n, MAX_WORDS));
    $readmemh({dir, "pix.hex"}, pix_mem);
    $readmemh({dir, "drv_fetched.hex"}, drvf_mem);
    $readmemh({dir, "drv_settled.hex"}, drvs_mem);
    $readmemh({dir, "rd.hex"}, rd_mem);
    $readmemh({dir, "wr_fetched.hex"}, wrf_mem);
    $readmemh({dir, "wr_settled.hex"}, wrs_mem);
    $display("case %s: %0d groups, %0d rows, %0d frames, %0d register writes, %0d table writes",
             name, lg, rows, nframes, n_reg_writes, n_table_writes);
  endtask

  // uniform frames, appended to the case's vectors and computed here with the
  // specification's arithmetic, the reset tables and the reset registers
  int uniform_last = -1;

  // These functions stay out of line: Verilator would inline and unroll them into every
  // call, which made the bench's C++ too large to compile in reasonable time.

  function automatic int clamp_pixel(input int value);
    /* verilator no_inline_task */
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // every table entry is 128 at reset
  function automatic int predict_state(input int drive, input int state);
    /* verilator no_inline_task */
    return clamp_pixel(state + (((drive - state) * 128) >>> 8));
  endfunction

  function automatic int state_code(input int state);
    /* verilator no_inline_task */
    return (state + 8) / 17 > 15 ? 15 : (state + 8) / 17;
  endfunction

  function automatic int decode_state(input int code);
    /* verilator no_inline_task */
    return (code * 17) * 4 + (code * 17) / 64;
  endfunction

  function automatic void solve_uniform(input int target [4], input int state [4], output int drive [4], output int code [4]);
    /* verilator no_inline_task */
    int predicted [4];
    int error;
    drive = target;
    for (int n = 0; n < SOLVER_ITERATIONS; n++) begin
      for (int c = 0; c < 4; c++) predicted[c] = predict_state(drive[c], state[c]);
      for (int c = 0; c < 4; c++) begin
        error = (c == 0) ? target[0] - predicted[0] : target[c] - ((predicted[0] * predicted[c]) >> 10);
        drive[c] = clamp_pixel(drive[c] + ((error * 64) >>> 6));
      end
    end
    for (int c = 0; c < 4; c++) code[c] = state_code(predict_state(drive[c], state[c]) >> 2);
  endfunction

  // A chained frame reads the fetched state words of the uniform frame before
  // it, or its own settled ones if it is the first; other frames read random codes.
  function automatic int append_uniform_frame(input int groups, input int height, input int red, input int green, input int blue, input bit chained);
    int v;
    int pixel_base;
    int word_base;
    int target [4];
    int state [4];
    int drive [4];
    int code [4];
    logic [15:0] field;
    logic [63:0] settled_word;
    logic [63:0] fetched_word;
    logic [39:0] settled_drive;
    v = nframes;
    pixel_base = frame_pixel_base[v - 1] + 4 * frame_rows[v - 1] * frame_groups[v - 1];
    word_base = frame_word_base[v - 1] + frame_rows[v - 1] * frame_groups[v - 1];
    if (v >= MAX_FRAMES || word_base + groups * height > MAX_WORDS || pixel_base + 4 * groups * height > MAX_PIX) begin
      fatal("bench: no room for another uniform frame");
    end
    if (chained && uniform_last >= 0 && frame_groups[uniform_last] * frame_rows[uniform_last] != groups * height) begin
      fatal("bench: a chained uniform frame needs the geometry of the one before");
    end
    nframes++;
    frame_groups[v] = groups;
    frame_rows[v] = height;
    frame_pixel_base[v] = pixel_base;
    frame_word_base[v] = word_base;

    target = '{(5 * red + 9 * green + 2 * blue) >> 4, red, green, blue};
    solve_uniform(target, target, drive, code);
    settled_drive = {10'(drive[0]), 10'(drive[1]), 10'(drive[2]), 10'(drive[3])};
    field = {4'(code[0]), 4'(code[1]), 4'(code[2]), 4'(code[3])};
    settled_word = {4{field}};
    for (int k = 0; k < groups * height; k++) begin
      if (chained && uniform_last >= 0) begin
        rd_mem[word_base + k] = wrf_mem[frame_word_base[uniform_last] + k];
      end else if (chained) begin
        rd_mem[word_base + k] = settled_word;
      end else begin
        rd_mem[word_base + k] = {$urandom, $urandom};
      end
      wrs_mem[word_base + k] = settled_word;
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) state[c] = decode_state(int'(rd_mem[word_base + k][16 * p + 12 - 4 * c +: 4]));
        solve_uniform(target, state, drive, code);
        fetched_word[16 * p +: 16] = {4'(code[0]), 4'(code[1]), 4'(code[2]), 4'(code[3])};
        drvf_mem[pixel_base + 4 * k + p] = {10'(drive[0]), 10'(drive[1]), 10'(drive[2]), 10'(drive[3])};
        drvs_mem[pixel_base + 4 * k + p] = settled_drive;
        pix_mem[pixel_base + 4 * k + p] = {10'(red), 10'(green), 10'(blue)};
      end
      wrf_mem[word_base + k] = fetched_word;
    end
    if (chained) uniform_last = v;
    return v;
  endfunction

  // the frames that follow use the reset registers in the uniform geometry
  function automatic void use_uniform_config(input int groups, input int height);
    lg = groups;
    rows = height;
    line_pixels = 4 * groups;
    n_reg_writes = 0;
    n_table_writes = 0;
  endfunction

  // register map
  function automatic bit is_config(input logic [7:0] a);
    return (a >= 8'h10 && a <= 8'h17) || (a >= 8'h40 && a <= 8'h7f);
  endfunction

  function automatic bit is_pclk_reg(input logic [7:0] a);
    return is_config(a) || a == A_PSTATUS;
  endfunction

  function automatic logic [15:0] reg_default(input logic [7:0] a);
    case (a)
      8'h00: return ID_VALUE;
      8'h03: return 16'd8192;
      8'h10: return 16'd2160;
      8'h11: return 16'd240;
      8'h13: return 16'd1023;
      8'h15: return 16'd1023;
      8'h16: return 16'd64;
      8'h17: return 16'd64;
      default: return (a >= 8'h40 && a <= 8'h7f) ? 16'd128 : 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] reg_mask(input logic [7:0] a);
    case (a)
      8'h02: return 16'h003f;
      8'h03: return 16'hffff;
      8'h10: return 16'h0fff;
      8'h11: return 16'h00ff;
      8'h12, 8'h13, 8'h14, 8'h15: return 16'h03ff;
      default: return (a >= 8'h16 && a <= 8'h7f) ? 16'h00ff : 16'hffff;
    endcase
  endfunction

  // register shadow and target
  logic [15:0] shadow [0:255];
  logic [15:0] target [0:255];
  bit          config_auto = 1'b1;
  bit          config_table_writes = 1'b1;
  bit          rclk_config_due = 1'b1;
  bit          pclk_ready_check = 1'b0;
  bit          mclk_ready_check = 1'b0;

  function automatic void shadow_reset();
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reg_default(8'(a));
    end
  endfunction

  function automatic void compute_target(input int v);
    logic [7:0] a;
    for (int k = 0; k < 128; k++) begin
      target[k] = reg_default(8'(k));
    end
    target[A_FRAME_ROWS] = 16'(rows);
    target[A_LINE_GROUPS] = 16'(lg);
    for (int k = 0; k < n_reg_writes; k++) begin
      a = reg_write_mem[k][23:16];
      if (is_config(a)) begin
        target[a] = reg_write_mem[k][15:0] & reg_mask(a);
      end
    end
    if (config_table_writes) begin
      for (int k = 0; k < n_table_writes && k < v; k++) begin
        a = table_write_mem[k][23:16];
        target[a] = table_write_mem[k][15:0] & reg_mask(a);
      end
    end
  endfunction

  // domain state
  bit  domain_down [4];
  real domain_up_time [4];
  real quiet_from [4];
  real quiet_to [4];
  real unsure_from [4];
  real unsure_to [4];
  int  domain_epoch [4];
  real last_down_time [4];

  function automatic real domain_period(input int d);
    case (d)
      P: return pclk_period;
      M: return mclk_period;
      O: return oclk_period;
      default: return rclk_period;
    endcase
  endfunction

  function automatic bit in_quiet(input int d, input real t);
    return t >= quiet_from[d] && t <= quiet_to[d];
  endfunction

  function automatic bit domain_ready_at(input int d, input real t);
    return !domain_down[d] && t >= domain_up_time[d] + 250.0 * domain_period(d);
  endfunction

  function automatic void domains_reset();
    for (int d = 0; d < 4; d++) begin
      domain_down[d] = 1'b0;
      domain_up_time[d] = -1.0e18;
      quiet_from[d] = 1.0e18;
      quiet_to[d] = -1.0e18;
      unsure_from[d] = 1.0e18;
      unsure_to[d] = -1.0e18;
      domain_epoch[d] = 0;
      last_down_time[d] = -1.0e18;
    end
  endfunction

  // frame slots
  int  n_slots = 0;
  int  slot_v [MAX_SLOTS];
  real slot_start [MAX_SLOTS];
  real slot_last_line [MAX_SLOTS];
  int  slot_line_period [MAX_SLOTS];
  int  slot_groups [MAX_SLOTS];
  int  slot_rows [MAX_SLOTS];
  bit  slot_taken [MAX_SLOTS];
  bit  slot_wb [MAX_SLOTS];
  bit  slot_fetched [MAX_SLOTS];
  bit  slot_rowwise [MAX_SLOTS];
  bit  slot_lossy [MAX_SLOTS];
  bit  slot_drop_ok [MAX_SLOTS];
  bit  slot_cut_ok [MAX_SLOTS];
  bit  slot_wb_cut_ok [MAX_SLOTS];
  bit  slot_wb_loose [MAX_SLOTS];
  bit  slot_drv_done [MAX_SLOTS];
  bit  slot_wr_done [MAX_SLOTS];
  int  slot_pclk_epoch [MAX_SLOTS];
  int  slot_mclk_epoch [MAX_SLOTS];
  int  slot_drv_bad [MAX_SLOTS];
  int  slot_wr_bad [MAX_SLOTS];
  int  slot_rd_ahead [MAX_SLOTS];
  real slot_rd_ahead_time [MAX_SLOTS];
  int  slot_late_row [MAX_SLOTS];
  int  slot_settled_row [MAX_SLOTS];
  int  rd_late_slot = -1;
  bit  lossy_frames = 1'b0;

  function automatic int slot_line_pixels(input int s);
    return 4 * slot_groups[s];
  endfunction

  function automatic int slot_pixels(input int s);
    return 4 * slot_groups[s] * slot_rows[s];
  endfunction

  function automatic int slot_words(input int s);
    return slot_groups[s] * slot_rows[s];
  endfunction

  // checker state
  int  drv_slot = -1;
  int  drv_pos = 0;
  bit  drv_open = 1'b0;
  real drv_first_time = 0.0;
  bit  drv_may_fetched = 1'b0;
  bit  drv_may_settled = 1'b0;
  int  drv_dropped = 0;
  real drv_cut_time = -1.0e18;
  int  wb_slot = -1;
  int  wb_pos = 0;
  bit  wb_open = 1'b0;
  real wb_first_time = 0.0;
  bit  wb_may_fetched = 1'b0;
  bit  wb_may_settled = 1'b0;
  real wr_cut_time = -1.0e18;
  bit  rd_filler = 1'b0;
  real rd_filler_from = 1.0e18;
  int  handshake_count = 0;
  logic [15:0] irq_enable = 16'h0000;

  // by quiet_time the slice has surely seen the reset
  function automatic void domain_down_event(input int d, input real quiet_time, input real unsure_length);
    domain_down[d] = 1'b1;
    domain_epoch[d]++;
    quiet_from[d] = quiet_time;
    quiet_to[d] = 1.0e18;
    unsure_from[d] = $realtime;
    unsure_to[d] = $realtime + unsure_length;
    last_down_time[d] = $realtime;
    case (d)
      P: begin
        for (int s = 0; s < n_slots; s++) begin
          if (!slot_drv_done[s]) slot_cut_ok[s] = 1'b1;
          if (!slot_wr_done[s]) slot_wb_cut_ok[s] = 1'b1;
        end
        drv_cut_time = quiet_time;
        wr_cut_time = quiet_time;
        rd_filler_from = quiet_time;
        handshake_count = 0;
      end
      M: begin
        for (int s = 0; s < n_slots; s++) begin
          if (!slot_wr_done[s]) slot_wb_cut_ok[s] = 1'b1;
          if (!slot_drv_done[s] && slot_fetched[s]) slot_rowwise[s] = 1'b1;
          if (!slot_wr_done[s] && slot_fetched[s]) slot_rowwise[s] = 1'b1;
        end
        if (drv_open && slot_rowwise[drv_slot]) drv_may_settled = 1'b1;
        if (wb_open && slot_rowwise[wb_slot]) wb_may_settled = 1'b1;
        wr_cut_time = quiet_time;
        rd_filler_from = quiet_time;
      end
      O: begin
        for (int s = 0; s < n_slots; s++) begin
          if (!slot_drv_done[s]) slot_cut_ok[s] = 1'b1;
        end
        drv_cut_time = quiet_time;
      end
      default: begin
        handshake_count = 0;
        rclk_config_due = 1'b1;
        irq_enable = 16'h0000;
      end
    endcase
  endfunction

  function automatic void domain_up_event(input int d);
    real t;
    t = $realtime;
    domain_down[d] = 1'b0;
    domain_up_time[d] = t;
    quiet_to[d] = t + 256.0 * domain_period(d);
    unsure_from[d] = t + 250.0 * domain_period(d);
    unsure_to[d] = t + 320.0 * domain_period(d) + 8.0 * pclk_period;
    if (d == P) pclk_ready_check = 1'b1;
    if (d == M) mclk_ready_check = 1'b1;
  endfunction

  function automatic void assert_resets(input logic [3:0] mask);
    if (mask[P]) begin
      pclk_rst_n = 1'b0;
      domain_down_event(P, $realtime, 0.0);
      shadow_reset();
    end
    if (mask[M]) begin
      mclk_rst_n = 1'b0;
      domain_down_event(M, $realtime, 6.0 * pclk_period);
    end
    if (mask[O]) begin
      oclk_rst_n = 1'b0;
      domain_down_event(O, $realtime, 0.0);
    end
    if (mask[R]) begin
      rclk_rst_n = 1'b0;
      domain_down_event(R, $realtime, 0.0);
    end
  endfunction

  function automatic void release_resets(input logic [3:0] mask);
    if (mask[P]) begin
      pclk_rst_n = 1'b1;
      domain_up_event(P);
    end
    if (mask[M]) begin
      mclk_rst_n = 1'b1;
      domain_up_event(M);
    end
    if (mask[O]) begin
      oclk_rst_n = 1'b1;
      domain_up_event(O);
    end
    if (mask[R]) begin
      rclk_rst_n = 1'b1;
      domain_up_event(R);
    end
  endfunction

  task automatic reset_at(input logic [3:0] mask, input real t_assert, input real t_release);
    if (t_assert > $realtime) #(t_assert - $realtime);
    assert_resets(mask);
    #(t_release - $realtime);
    release_resets(mask);
  endtask

  // a stopped PCLK or MCLK is declared lost by the OCLK monitor within 41 OCLK cycles
  task automatic stop_clock(input int d, input bit loss);
    case (d)
      P: pclk_on = 1'b0;
      M: mclk_on = 1'b0;
      O: oclk_on = 1'b0;
      default: rclk_on = 1'b0;
    endcase
    if (loss) begin
      domain_down_event(d, $realtime + 48.0 * oclk_period, 52.0 * oclk_period);
    end
  endtask

  task automatic start_clock(input int d, input bit loss);
    case (d)
      P: pclk_on = 1'b1;
      M: mclk_on = 1'b1;
      O: oclk_on = 1'b1;
      default: rclk_on = 1'b1;
    endcase
    if (loss) begin
      domain_up_event(d);
    end
  endtask

  // A frame start placed before the MCLK domain leaves reset, 260 MCLK cycles after mclk_rst_n rises,
  // has no writeback.
  bit start_before_release = 1'b0;

  function automatic int open_slot(input int v, input real t);
    int s;
    int prev;
    bit taken;
    bit mclk_ready;
    bit before_release;
    s = n_slots;
    if (s >= MAX_SLOTS) begin
      fatal("bench slot table full");
    end
    n_slots++;
    before_release = start_before_release && !domain_down[M] && t < domain_up_time[M] + 260.0 * mclk_period;
    if ((t >= unsure_from[P] && t <= unsure_to[P]) || (t >= unsure_from[M] && t <= unsure_to[M] && !before_release)) begin
      fail($sformatf("bench: frame start of slot %0d falls into a release uncertainty window", s));
    end
    taken = domain_ready_at(P, t);
    mclk_ready = domain_ready_at(M, t) && !before_release;
    prev = s - 1;
    slot_v[s] = v;
    slot_start[s] = t;
    slot_last_line[s] = t;
    slot_groups[s] = frame_groups[v];
    slot_rows[s] = frame_rows[v];
    slot_line_period[s] = 4 * frame_groups[v];
    slot_taken[s] = taken;
    slot_wb[s] = taken && mclk_ready;
    slot_fetched[s] = taken && prev >= 0 && slot_taken[prev] && slot_wb[prev]
                      && slot_pclk_epoch[prev] == domain_epoch[P] && slot_mclk_epoch[prev] == domain_epoch[M];
    slot_rowwise[s] = 1'b0;
    slot_lossy[s] = lossy_frames;
    slot_drop_ok[s] = !taken || domain_down[O] || t < domain_up_time[O] + 330.0 * oclk_period + 10.0 * pclk_period;
    slot_cut_ok[s] = 1'b0;
    slot_wb_cut_ok[s] = 1'b0;
    slot_drv_done[s] = !taken;
    slot_wr_done[s] = !slot_wb[s];
    slot_pclk_epoch[s] = domain_epoch[P];
    slot_mclk_epoch[s] = domain_epoch[M];
    slot_drv_bad[s] = 0;
    slot_wr_bad[s] = 0;
    slot_rd_ahead[s] = 0;
    slot_rd_ahead_time[s] = 1.0e18;
    slot_late_row[s] = (s == rd_late_slot) ? frame_rows[v] - 1 : -1;
    slot_settled_row[s] = -1;
    return s;
  endfunction

  // pixel source
  int  source_slot = -1;
  int  source_frame = -1;
  int  source_line = -1;
  int  source_x = -1;
  int  hblank = 16;
  int  hblank_spread = 0;
  int  vgap_extra = 8;
  int  stall_line = -1;
  int  stall_cycles = 0;
  int  cut_line = -1;
  int  cut_pixels = 0;
  int  cut_gap = 0;
  int  pause_line = -1;
  int  pause_pixels = 0;
  bit  hold_line1 = 1'b0;
  bit  hold_frame_start = 1'b0;
  int  table_writes_landed = 0;
  bit  record_arrival = 1'b0;
  real pix_arrival [0:1][0:MAX_PIX-1];

  always @(posedge pclk) begin
    if (record_arrival && pix_valid && source_slot >= 0 && source_line >= 0 && source_x >= 0) begin
      pix_arrival[source_slot % 2][source_line * slot_line_pixels(source_slot) + source_x] = $realtime;
    end
  end

  task automatic idle_pixels(input int n);
    for (int k = 0; k < n; k++) begin
      @(negedge pclk);
      pix_valid = 1'b0;
      pix_line_start = 1'b0;
      pix_frame_start = 1'b0;
      pix_rgb = 30'($urandom);
      source_x = -1;
    end
  endtask

  // frame starts avoid the moments when a domain's release is uncertain
  task automatic frame_gate(input int v);
    bit again;
    real t;
    do begin
      again = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (d == M && start_before_release) continue;
        if ($realtime + pclk_period >= unsure_from[d] && $realtime <= unsure_to[d] + pclk_period) begin
          #(unsure_to[d] - $realtime + 2.0 * pclk_period);
          again = 1'b1;
        end
      end
      if (!again && config_auto && domain_ready_at(P, $realtime)) begin
        t = $realtime;
        ensure_config(v);
        again = ($realtime > t);
      end
    end while (again);
  endtask

  task automatic send_frame(input int v);
    int s;
    int base;
    int blank;
    int line_period_measured;
    int waited;
    int width;
    int height;
    frame_gate(v);

    // a geometry write must land before the frame start of the frame that uses it
    waited = 0;
    while (hold_frame_start && table_writes_landed < ((v < n_table_writes) ? v : n_table_writes)) begin
      idle_pixels(1);
      waited++;
      if (waited > 20000) begin
        fatal($sformatf("table write %0d never landed before the start of frame %0d", table_writes_landed, v));
      end
    end

    base = frame_pixel_base[v];
    width = 4 * frame_groups[v];
    height = frame_rows[v];
    line_period_measured = width + hblank;
    s = -1;
    for (int r = 0; r < height; r++) begin
      if (r == 1 && hold_line1) begin
        waited = 0;
        while (table_writes_landed < ((v < n_table_writes) ? v : n_table_writes)) begin
          idle_pixels(1);
          waited++;
          if (waited > 20000) begin
            fatal($sformatf("table write %0d never landed before frame %0d", table_writes_landed, v));
          end
        end
      end
      for (int x = 0; x < width; x++) begin
        if (r == cut_line && x == cut_pixels) break;
        if (r == pause_line && x == pause_pixels) idle_pixels(1);
        @(negedge pclk);
        pix_valid = 1'b1;
        pix_rgb = pix_mem[base + r * width + x];
        pix_line_start = (x == 0);
        pix_frame_start = (r == 0 && x == 0);
        if (r == 0 && x == 0) begin
          s = open_slot(v, $realtime + pclk_period / 2.0);
          rd_next_slot = s;
        end
        if (r == height - 1 && x == 0) begin
          slot_last_line[s] = $realtime + pclk_period / 2.0;
        end
        source_slot = s;
        source_frame = v;
        source_line = r;
        source_x = x;
      end
      blank = hblank + ((hblank_spread > 0) ? int'($urandom_range(hblank_spread, 0)) : 0);
      if (r == height - 2) begin
        line_period_measured = width + blank;
      end
      if (r == stall_line) begin
        blank += stall_cycles;
        stall_line = -1;
      end
      if (r == cut_line) begin
        blank = cut_gap;
        cut_line = -1;
      end
      if (r == pause_line) begin
        pause_line = -1;
      end
      if (r < height - 1) begin
        idle_pixels(blank);
      end
    end
    slot_line_period[s] = line_period_measured;
    idle_pixels(1);
    source_line = -1;

    // the next frame start comes at least two line periods after the last line start
    idle_pixels(2 * line_period_measured - width + vgap_extra - 1);
  endtask

  // a line beyond FRAME_ROWS, in the vertical blanking after a frame
  task automatic extra_line();
    for (int x = 0; x < line_pixels; x++) begin
      @(negedge pclk);
      pix_valid = 1'b1;
      pix_rgb = 30'($urandom);
      pix_line_start = (x == 0);
      pix_frame_start = 1'b0;
    end
    idle_pixels(2 * (line_pixels + hblank));
  endtask

  // random start state
  bit random_phase = 1'b0;

  task automatic random_traffic(input real duration);
    real t_end;
    t_end = $realtime + duration;
    random_phase = 1'b1;
    check_on = 1'b0;
    rd_filler = 1'b1;
    while ($realtime < t_end) begin
      @(negedge pclk);
      pix_valid = ($urandom_range(3, 0) != 0);
      pix_rgb = 30'($urandom);
      pix_line_start = ($urandom_range(15, 0) == 0);
      pix_frame_start = ($urandom_range(63, 0) == 0);
    end
    random_phase = 1'b0;
  endtask

  // state read stream, a frame's words from its frame start on. With frames
  // in rd_plan the memory goes on to the next planned frame as soon as the
  // current one is taken, ahead of that frame's start.
  int  rd_next_slot = -1;
  int  rd_slot = -1;
  int  rd_index = 0;
  bit  rd_holding = 1'b0;
  int  rd_gap_pct = 0;
  int  rd_taken = 0;
  int  rd_plan [$];
  int  rd_ahead_v = -1;
  int  rd_ahead_index = 0;
  real rd_ahead_time = 0.0;
  bit  rd_scripted = 1'b0;
  bit  rd_abort = 1'b0;

  // a reset since the slot's frame start closes the port once the slice has seen it
  function automatic bit rd_allowed_for(input int s, input real t);
    if (s < 0) return 1'b0;
    if (!slot_taken[s] || !slot_wb[s]) return 1'b0;
    if (slot_pclk_epoch[s] != domain_epoch[P] && t >= quiet_from[P]) return 1'b0;
    if (slot_mclk_epoch[s] != domain_epoch[M] && t >= quiet_from[M]) return 1'b0;
    return 1'b1;
  endfunction

  // a late row is offered from 16 cycles after the flush line, when its swap has passed
  function automatic bit rd_late_due(input int s, input real t);
    return slot_last_line[s] > slot_start[s]
           && t >= slot_last_line[s] + (2 * slot_line_pixels(s) + hblank + 16) * pclk_period;
  endfunction

  always @(negedge mclk) begin : rd_source
    real t;
    if (rd_scripted) disable rd_source;
    t = $realtime + mclk_period / 2.0;
    if (!rd_filler && $realtime >= rd_filler_from) begin
      rd_filler = 1'b1;
      rd_holding = 1'b0;
      rd_filler_from = 1.0e18;
    end
    if (rd_next_slot != rd_slot) begin
      if (check_on && rd_allowed_for(rd_slot, t) && slot_pclk_epoch[rd_slot] == domain_epoch[P] && slot_mclk_epoch[rd_slot] == domain_epoch[M]
          && !rd_filler && rd_index < slot_words(rd_slot)) begin
        fail($sformatf("slice took only %0d of %0d state words of slot %0d (vector frame %0d) before the next frame start",
                       rd_index, slot_words(rd_slot), rd_slot, slot_v[rd_slot]));
      end
      rd_slot = rd_next_slot;
      rd_index = 0;
      rd_filler = 1'b0;
      rd_filler_from = 1.0e18;
      if (rd_ahead_v >= 0) begin
        if (slot_v[rd_slot] != rd_ahead_v) begin
          fatal($sformatf("bench: slot %0d shows vector frame %0d, but the read stream went ahead with frame %0d",
                          rd_slot, slot_v[rd_slot], rd_ahead_v));
        end
        rd_index = rd_ahead_index;
        slot_rd_ahead[rd_slot] = rd_ahead_index;
        slot_rd_ahead_time[rd_slot] = rd_ahead_time;
        rd_ahead_v = -1;
      end else begin
        rd_holding = 1'b0;
        if (rd_plan.size() > 0 && rd_plan[0] == slot_v[rd_slot]) void'(rd_plan.pop_front());
      end
    end
    if (!rd_filler && !random_phase && rd_ahead_v < 0 && rd_plan.size() > 0
        && rd_slot >= 0 && rd_index >= slot_words(rd_slot)) begin
      rd_ahead_v = rd_plan.pop_front();
      rd_ahead_index = 0;
    end
    if (rd_filler || random_phase) begin
      if (!rd_holding) begin
        rd_data = {$urandom, $urandom};
        rd_first = ($urandom_range(7, 0) == 0);
      end
      rd_valid = 1'b1;
      rd_holding = 1'b1;
    end else if (rd_slot >= 0 && rd_index < slot_words(rd_slot)) begin
      if (!rd_holding) begin
        if (rd_index / slot_groups[rd_slot] == slot_late_row[rd_slot] && !rd_late_due(rd_slot, t)) begin
          rd_valid = 1'b0;
          rd_first = 1'b0;
        end else if (rd_gap_pct > 0 && int'($urandom_range(99, 0)) < rd_gap_pct) begin
          rd_valid = 1'b0;
          rd_first = 1'b0;
          rd_data = {$urandom, $urandom};
        end else begin
          rd_valid = 1'b1;
          rd_data = rd_mem[frame_word_base[slot_v[rd_slot]] + rd_index];
          rd_first = (rd_index == 0);
          rd_holding = 1'b1;
        end
      end
    end else if (rd_ahead_v >= 0 && rd_ahead_index < frame_rows[rd_ahead_v] * frame_groups[rd_ahead_v]) begin
      if (!rd_holding) begin
        rd_valid = 1'b1;
        rd_data = rd_mem[frame_word_base[rd_ahead_v] + rd_ahead_index];
        rd_first = (rd_ahead_index == 0);
        rd_holding = 1'b1;
      end
    end else begin
      rd_valid = 1'b0;
      rd_first = 1'b0;
      rd_holding = 1'b0;
    end
    if (rd_valid && rd_ready) begin
      if (check_on) begin
        if (in_quiet(M, t) || in_quiet(P, t)) begin
          fail("rd_ accepted a word while the MCLK domain or the PCLK datapath was in reset");
        end else if (rd_filler) begin
          fail("rd_ accepted a word after a reset, before the first frame start that the slice takes");
        end else if (!rd_allowed_for(rd_slot, t)) begin
          fail($sformatf("rd_ accepted word %0d of slot %0d, whose frame start the slice could not take with both domains ready",
                         rd_index, rd_slot));
        end
      end
      rd_holding = 1'b0;
      rd_taken++;
      if (!rd_filler && !random_phase) begin
        if (rd_ahead_v >= 0) begin
          if (rd_ahead_index == 0) rd_ahead_time = t;
          rd_ahead_index++;
        end else begin
          rd_index++;
        end
      end
    end
  end

  // read words offered by the run itself, in place of the memory model above
  task automatic rd_script_start();
    @(negedge mclk);
    rd_scripted = 1'b1;
    rd_valid = 1'b0;
    rd_first = 1'b0;
  endtask

  // words first to first+count-1 of vector frame v; an MCLK reset or rd_abort ends the offer
  task automatic rd_offer(input int v, input int first, input int count, output int taken);
    taken = 0;
    for (int k = first; k < first + count && mclk_rst_n && !rd_abort; k++) begin
      @(negedge mclk);
      rd_valid = 1'b1;
      rd_first = (k == 0);
      rd_data = rd_mem[frame_word_base[v] + k];
      while (!rd_ready && mclk_rst_n && !rd_abort) @(negedge mclk);
      if (rd_ready) taken++;
    end
    rd_taken += taken;
    @(negedge mclk);
    rd_valid = 1'b0;
    rd_first = 1'b0;
  endtask

  // state write stream
  int   wr_stall_pct = 0;
  int   wr_first_slot = -1;
  int   wr_words = 0;
  bit   wr_waiting = 1'b0;
  logic [64:0] wr_waiting_word = '0;

  function automatic int find_slot(input real t);
    for (int s = n_slots - 1; s >= 0; s--) begin
      if (slot_start[s] + slot_line_pixels(s) * pclk_period < t) return s;
    end
    return -1;
  endfunction

  function automatic void wr_close(input string why);
    if (!wb_open) return;
    if (wb_pos < slot_words(wb_slot) && !slot_wb_cut_ok[wb_slot]) begin
      fail($sformatf("writeback of slot %0d (vector frame %0d) stopped after %0d of %0d words (%s)",
                     wb_slot, slot_v[wb_slot], wb_pos, slot_words(wb_slot), why));
    end
    slot_wr_done[wb_slot] = 1'b1;
    wb_open = 1'b0;
  endfunction

  // rows of the write stream, told apart by the gap between their bursts
  bit  row_count_check = 1'b0;
  real row_gap = 0.0;
  real row_last_time = -1.0e18;
  int  row_words = 0;
  bit  row_placed = 1'b0;
  int  row_slot = -1;
  int  row_index = 0;
  int  rows_counted = 0;

  function automatic void row_close();
    if (row_words == 0) return;
    rows_counted++;
    if (!row_placed) begin
      fail($sformatf("a burst of %0d writeback words belongs to no row", row_words));
    end else if (row_words != slot_groups[row_slot]) begin
      fail($sformatf("writeback row %0d of slot %0d (vector frame %0d) came as %0d words, expected %0d",
                     row_index, row_slot, slot_v[row_slot], row_words, slot_groups[row_slot]));
    end
    row_words = 0;
    row_placed = 1'b0;
  endfunction

  function automatic void row_count(input real t);
    if (t - row_last_time > row_gap) row_close();
    row_words++;
    row_last_time = t;
  endfunction

  function automatic void row_place(input int s, input int r, input int x);
    if (row_placed || row_words != 1) return;
    row_placed = 1'b1;
    row_slot = s;
    row_index = r;
    if (x != 0) begin
      fail($sformatf("a burst of writeback words starts at word %0d of row %0d of slot %0d", x, r, s));
    end
  endfunction

  function automatic void wr_word(input real t, input logic [63:0] d, input logic first);
    int s;
    int idx;
    int r;
    int x;
    bit match_fetched;
    bit match_settled;
    logic [63:0] exp_fetched;
    logic [63:0] exp_settled;
    wr_words++;
    if (!check_on) return;
    if (row_count_check) row_count(t);
    if (in_quiet(M, t) || in_quiet(P, t)) begin
      fail("wr_ moved a word while the MCLK domain or the PCLK datapath was in reset");
    end
    if (wb_open && wr_cut_time > wb_first_time && t > wr_cut_time) begin
      wr_close("cut by a reset");
    end
    if (first) begin
      s = (wr_first_slot >= 0) ? wr_first_slot : find_slot(t);
      wr_first_slot = -1;
      wr_close("next wr_first");
      if (s < 0) begin
        fail("wr_first before any frame was sent");
        return;
      end
      if (s <= wb_slot) begin
        fail($sformatf("wr_first at %0.1f ns belongs to slot %0d, which was already written back", t, s));
        return;
      end
      for (int k = wb_slot + 1; k < s; k++) begin
        if (slot_wb[k] && !slot_wb_cut_ok[k]) begin
          fail($sformatf("slot %0d (vector frame %0d) was never written back", k, slot_v[k]));
        end
        slot_wr_done[k] = 1'b1;
      end
      wb_slot = s;
      if (!slot_wb[s]) begin
        fail($sformatf("writeback of slot %0d (vector frame %0d), which must have none (%s)", s, slot_v[s],
                       pick(slot_taken[s], "MCLK domain not ready at its frame start", "frame started while the PCLK datapath was in reset")));
        slot_wr_done[s] = 1'b1;
        return;
      end
      wb_open = 1'b1;
      wb_pos = 0;
      wb_first_time = t;
      wb_may_fetched = slot_fetched[s];
      wb_may_settled = !slot_fetched[s] || slot_rowwise[s];
    end else if (!wb_open) begin
      fail($sformatf("wr_ word %016h without wr_first (after a reset or past a frame's end)", d));
      return;
    end
    s = wb_slot;
    r = wb_pos / slot_groups[s];
    x = wb_pos % slot_groups[s];
    if (row_count_check) row_place(s, r, x);

    // a frame with a late writeback row leaves short, so its words are only counted
    if (slot_wb_loose[s]) begin
      wb_pos++;
      return;
    end
    if (first != (wb_pos == 0)) begin
      fail($sformatf("wr_first wrong on word %0d of slot %0d", wb_pos, s));
    end
    if (slot_rowwise[s] && x == 0) begin
      wb_may_fetched = slot_fetched[s];
      wb_may_settled = 1'b1;
    end
    if ((r == slot_late_row[s] || r == slot_settled_row[s]) && x == 0) begin
      wb_may_fetched = 1'b0;
      wb_may_settled = 1'b1;
    end
    idx = frame_word_base[slot_v[s]] + wb_pos;
    exp_fetched = wrf_mem[idx];
    exp_settled = wrs_mem[idx];
    match_fetched = wb_may_fetched && d == exp_fetched;
    match_settled = wb_may_settled && d == exp_settled;
    if (!match_fetched && !match_settled) begin
      slot_wr_bad[s]++;
      fail($sformatf("writeback mismatch in slot %0d (vector frame %0d) row %0d word %0d: got %016h, expected %s %016h (other variant %016h)",
                     s, slot_v[s], r, x, d, pick(wb_may_fetched, "fetched", "settled"), wb_may_fetched ? exp_fetched : exp_settled, wb_may_fetched ? exp_settled : exp_fetched));
      wb_may_fetched = slot_fetched[s];
      wb_may_settled = !slot_fetched[s] || slot_rowwise[s];
    end else begin
      wb_may_fetched = match_fetched;
      wb_may_settled = match_settled;
    end
    wb_pos++;
    if (wb_pos == slot_words(s)) begin
      slot_wr_done[s] = 1'b1;
      wb_open = 1'b0;
    end
  endfunction

  always @(negedge mclk) begin
    real t;
    bit  ready;
    t = $realtime + mclk_period / 2.0;
    if (random_phase) begin
      ready = ($urandom_range(1, 0) != 0);
    end else begin
      ready = !(wr_stall_pct > 0 && int'($urandom_range(99, 0)) < wr_stall_pct);
    end
    if (check_on && wr_waiting && !domain_down[M] && !domain_down[P] && $realtime - last_down_time[M] > 3.0 * mclk_period
        && $realtime - last_down_time[P] > 3.0 * mclk_period) begin
      if (!wr_valid) begin
        fail("wr_valid dropped before its word was taken");
      end else if ({wr_first, wr_data} != wr_waiting_word) begin
        fail("wr_ word changed before it was taken");
      end
    end
    wr_ready = ready;
    wr_waiting = wr_valid && !ready;
    wr_waiting_word = {wr_first, wr_data};
    if (wr_valid && ready) begin
      wr_word(t, wr_data, wr_first);
    end
  end

  // drive words
  int  ready_mode = 0;
  int  ready_period = 1;
  int  ready_pause = 0;
  int  ready_offset = 0;
  longint oclk_count = 0;
  int  drv_words = 0;
  bit  drv_waiting = 1'b0;
  logic [41:0] drv_waiting_word = '0;
  bit  measure = 1'b0;
  int  line_period = 0;
  int  figure_line_cycles = 0;
  int  figure_latency = -1000000;
  real drv_line_time = 0.0;
  real drv_last_time = 0.0;
  int  gap_count = 0;
  int  gap_row = -1;
  int  gap_column = -1;

  function automatic logic [39:0] drv_expect(input int s, input int p, input bit fetched);
    int idx;
    idx = frame_pixel_base[slot_v[s]] + p;
    return fetched ? drvf_mem[idx] : drvs_mem[idx];
  endfunction

  function automatic void drv_close(input string why);
    if (!drv_open) return;
    if (drv_pos < slot_pixels(drv_slot) && !slot_cut_ok[drv_slot] && !slot_lossy[drv_slot]) begin
      fail($sformatf("drive words of slot %0d (vector frame %0d) stopped after %0d of %0d (%s)",
                     drv_slot, slot_v[drv_slot], drv_pos, slot_pixels(drv_slot), why));
    end
    slot_drv_done[drv_slot] = 1'b1;
    drv_open = 1'b0;
  endfunction

  function automatic void drv_word(input real t, input logic [39:0] d, input logic ls, input logic fs);
    int s;
    int p;
    int r;
    int x;
    int found;
    int latency;
    int cycles;
    bit match_fetched;
    bit match_settled;
    logic [39:0] exp_fetched;
    logic [39:0] exp_settled;
    drv_words++;
    if (!check_on) return;
    if (in_quiet(O, t) || in_quiet(P, t)) begin
      fail("drv_ moved a word while the OCLK domain or the PCLK datapath was in reset");
    end
    if (drv_open && drv_cut_time > drv_first_time && t > drv_cut_time) begin
      drv_close("cut by a reset");
    end
    if (fs) begin
      s = find_slot(t);
      drv_close("next frame start");
      if (s < 0) begin
        fail("drv_frame_start before any frame was sent");
        return;
      end
      if (s <= drv_slot) begin
        fail($sformatf("drv_frame_start at %0.1f ns belongs to slot %0d, which was already sent", t, s));
        return;
      end
      for (int k = drv_slot + 1; k < s; k++) begin
        if (slot_taken[k] && !slot_drop_ok[k] && !slot_cut_ok[k]) begin
          fail($sformatf("slot %0d (vector frame %0d) never appeared at drv_", k, slot_v[k]));
        end
        slot_drv_done[k] = 1'b1;
      end
      drv_slot = s;
      if (!slot_taken[s]) begin
        fail($sformatf("drive words for slot %0d (vector frame %0d), whose frame start came while the PCLK datapath was in reset",
                       s, slot_v[s]));
        slot_drv_done[s] = 1'b1;
        return;
      end
      drv_open = 1'b1;
      drv_pos = 0;
      drv_first_time = t;
      drv_may_fetched = slot_fetched[s];
      drv_may_settled = !slot_fetched[s] || slot_rowwise[s];
    end else if (!drv_open) begin
      fail($sformatf("drive word %010h without a frame start (after a reset or past a frame's end)", d));
      return;
    end
    s = drv_slot;
    p = drv_pos;

    if (slot_lossy[s]) begin
      // words may be missing after an overflow, but those that arrive keep their order
      found = -1;
      for (int k = p; k < slot_pixels(s); k++) begin
        if ((k == 0) != fs) continue;
        if ((k % slot_line_pixels(s) == 0) != ls) continue;
        if (drv_expect(s, k, slot_fetched[s]) == d) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("drive word %010h (line start %0d) of slot %0d matches no later word of the frame after position %0d",
                       d, ls, s, p));
        return;
      end
      drv_dropped += found - p;
      p = found;
    end else begin
      r = p / slot_line_pixels(s);
      x = p % slot_line_pixels(s);
      if (ls != (x == 0)) begin
        fail($sformatf("drv_line_start is %0d on slot %0d row %0d column %0d", ls, s, r, x));
      end
      if (slot_rowwise[s] && x == 0) begin
        drv_may_fetched = slot_fetched[s];
        drv_may_settled = 1'b1;
      end
      if ((r == slot_late_row[s] || r == slot_settled_row[s]) && x == 0) begin
        drv_may_fetched = 1'b0;
        drv_may_settled = 1'b1;
      end
      exp_fetched = drv_expect(s, p, 1'b1);
      exp_settled = drv_expect(s, p, 1'b0);
      match_fetched = drv_may_fetched && d == exp_fetched;
      match_settled = drv_may_settled && d == exp_settled;
      if (!match_fetched && !match_settled) begin
        slot_drv_bad[s]++;
        fail($sformatf("drive mismatch in slot %0d (vector frame %0d) row %0d column %0d: got %010h, expected %s %010h (other variant %010h)",
                       s, slot_v[s], r, x, d, pick(drv_may_fetched, "fetched", "settled"), drv_may_fetched ? exp_fetched : exp_settled, drv_may_fetched ? exp_settled : exp_fetched));
        drv_may_fetched = slot_fetched[s];
        drv_may_settled = !slot_fetched[s] || slot_rowwise[s];
      end else begin
        drv_may_fetched = match_fetched;
        drv_may_settled = match_settled;
      end
      if (measure) begin
        latency = int'($ceil((t - pix_arrival[s % 2][p]) / pclk_period - 0.001)) - line_period;
        if (latency > figure_latency) figure_latency = latency;
        if (x == 0) drv_line_time = t;
        if (x > 0 && t - drv_last_time > 1.5 * oclk_period) begin
          gap_count++;
          if (gap_row < 0) begin
            gap_row = r;
            gap_column = x;
          end
        end
        drv_last_time = t;
        if (x == slot_line_pixels(s) - 1) begin
          cycles = int'((t - drv_line_time) / oclk_period) + 1;
          if (cycles > figure_line_cycles) figure_line_cycles = cycles;
        end
      end
    end
    drv_pos = p + 1;
    if (drv_pos == slot_pixels(s)) begin
      slot_drv_done[s] = 1'b1;
      drv_open = 1'b0;
    end
  endfunction

  always @(negedge oclk) begin
    real t;
    bit  ready;
    int  phase;
    t = $realtime + oclk_period / 2.0;
    oclk_count++;
    phase = int'(oclk_count % longint'(ready_period));
    case (ready_mode)
      1: ready = ($urandom_range(99, 0) >= 30);
      2: ready = !(phase >= ready_offset && phase < ready_offset + ready_pause);
      3: ready = !(phase >= ready_offset && phase < ready_offset + ready_pause && drv_open
                   && drv_pos / slot_line_pixels(drv_slot) >= 1 && drv_pos / slot_line_pixels(drv_slot) <= slot_rows[drv_slot] - 3);
      4: ready = !stall_due(t);
      default: ready = 1'b1;
    endcase
    if (check_on && drv_waiting && !domain_down[O] && !domain_down[P] && $realtime - last_down_time[O] > 3.0 * oclk_period
        && $realtime - last_down_time[P] > 3.0 * oclk_period) begin
      if (!drv_valid) begin
        fail("drv_valid dropped before its word was taken");
      end else if ({drv_frame_start, drv_line_start, drv_data} != drv_waiting_word) begin
        fail("drv_ word changed before it was taken");
      end
    end
    drv_ready = ready;
    drv_waiting = drv_valid && !ready;
    drv_waiting_word = {drv_frame_start, drv_line_start, drv_data};
    if (drv_valid && ready) begin
      drv_word(t, drv_data, drv_line_start, drv_frame_start);
    end
  end

  // oclk_rst_n clears the port at once and holds it idle
  always @(negedge oclk) begin
    if (check_on && !oclk_rst_n && drv_valid) begin
      fail("drv_valid high while oclk_rst_n is asserted");
    end
  end

  // register port
  bit   reg_lock = 1'b0;
  bit   reg_req_seen = 1'b0;
  int   reg_cycles = 0;
  real  reg_ack_time = 0.0;
  bit   irq_must_stay_low = 1'b0;

  always @(posedge rclk) begin
    reg_req_seen = reg_req;
  end

  always @(negedge rclk) begin
    if (check_on && !random_phase) begin
      if (reg_ack && !reg_req_seen) begin
        fail("reg_ack without a pending request");
      end
      if (reg_ack && in_quiet(R, $realtime)) begin
        fail("reg_ack while the RCLK domain is in reset");
      end
      if (irq_must_stay_low && reg_irq) begin
        fail("reg_irq raised although no enabled status bit may be set");
      end
    end
  end

  task automatic reg_get_lock();
    while (reg_lock) begin
      @(negedge rclk);
    end
    reg_lock = 1'b1;
  endtask

  // the caller holds the lock and stands at a falling edge of rclk
  task automatic reg_begin(input bit w, input logic [7:0] a, input logic [15:0] d);
    reg_req = 1'b1;
    reg_write = w;
    reg_addr = a;
    reg_wdata = d;
  endtask

  task automatic reg_wait(output logic [15:0] q, output bit e, input int limit);
    int n;
    n = 0;
    forever begin
      @(negedge rclk);
      n++;
      if (reg_ack) break;
      if (n >= limit) begin
        fatal($sformatf("register %s of 0x%02h got no reg_ack within %0d RCLK cycles",
                        pick(reg_write, "write", "read"), reg_addr, limit));
      end
    end
    q = reg_rdata;
    e = reg_err;
    reg_cycles = n;
    reg_ack_time = $realtime;
    if (is_pclk_reg(reg_addr) && !e) handshake_count++;
  endtask

  task automatic reg_end();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
    reg_lock = 1'b0;
  endtask

  task automatic reg_access(input bit w, input logic [7:0] a, input logic [15:0] d,
                            output logic [15:0] q, output bit e, input int limit);
    reg_get_lock();
    @(negedge rclk);
    reg_begin(w, a, d);
    reg_wait(q, e, limit);
    reg_end();
  endtask

  task automatic reg_write_ok(input logic [7:0] a, input logic [15:0] d);
    logic [15:0] q;
    bit e;
    reg_access(1'b1, a, d, q, e, 20000);
    if (e) begin
      fail($sformatf("register write 0x%02h <= 0x%04h ended with reg_err", a, d));
    end else if (is_config(a)) begin
      shadow[a] = d & reg_mask(a);
    end
  endtask

  task automatic reg_read_ok(input logic [7:0] a, output logic [15:0] q);
    bit e;
    reg_access(1'b0, a, 16'h0000, q, e, 20000);
    if (e) begin
      fail($sformatf("register read of 0x%02h ended with reg_err", a));
    end
  endtask

  task automatic reg_expect(input logic [7:0] a, input logic [15:0] value, input logic [15:0] mask, input string what);
    logic [15:0] q;
    bit e;
    reg_access(1'b0, a, 16'h0000, q, e, 20000);
    if (e) begin
      fail($sformatf("%s: read of 0x%02h ended with reg_err", what, a));
    end else if ((q & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, a, q, value, mask));
    end
  endtask

  task automatic reg_expect_err(input bit w, input logic [7:0] a, input logic [15:0] d, input int max_cycles, input string what);
    logic [15:0] q;
    bit e;
    reg_access(w, a, d, q, e, 20000);
    if (!e) begin
      fail($sformatf("%s: %s of 0x%02h did not end with reg_err", what, pick(w, "write", "read"), a));
    end
    if (reg_cycles > max_cycles) begin
      fail($sformatf("%s: reg_err came after %0d RCLK cycles, expected within %0d", what, reg_cycles, max_cycles));
    end
  endtask

  // configuration for vector frame v
  task automatic ensure_config(input int v);
    logic [7:0] a;
    logic [15:0] q;
    wait_rclk_settled();
    if (pclk_ready_check && $realtime < unsure_to[P]) pclk_ready_check = 1'b0;
    if (mclk_ready_check && $realtime < unsure_to[M]) mclk_ready_check = 1'b0;
    if (pclk_ready_check || mclk_ready_check) begin
      reg_read_ok(A_STATUS, q);
      if ((pclk_ready_check && !q[8]) || (mclk_ready_check && !q[9])) begin
        fail($sformatf("STATUS reads 0x%04h %0.1f ns after the PCLK, %0.1f ns after the MCLK and %0.1f ns after the RCLK release: a ready flag that must be set is clear",
                       q, $realtime - domain_up_time[P], $realtime - domain_up_time[M], $realtime - domain_up_time[R]));
        for (int k = 0; k < 100 && ((pclk_ready_check && !q[8]) || (mclk_ready_check && !q[9])); k++) begin
          reg_read_ok(A_STATUS, q);
        end
        $display("  ready flags seen %0.1f ns after the PCLK and %0.1f ns after the MCLK release, %0.1f ns after the RCLK release",
                 $realtime - domain_up_time[P], $realtime - domain_up_time[M], $realtime - domain_up_time[R]);
      end
      pclk_ready_check = 1'b0;
      mclk_ready_check = 1'b0;
    end
    if (rclk_config_due) begin
      for (int k = 0; k < n_reg_writes; k++) begin
        a = reg_write_mem[k][23:16];
        if (!is_config(a)) reg_write_ok(a, reg_write_mem[k][15:0]);
      end
      if (irq_enable != 0) reg_write_ok(A_IRQ_ENABLE, irq_enable);
      rclk_config_due = 1'b0;
    end
    compute_target(v);
    for (int k = 8'h10; k < 128; k++) begin
      a = 8'(k);
      if (is_config(a) && target[a] != shadow[a]) begin
        reg_write_ok(a, target[a]);
      end
    end
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // the RCLK copies of the ready flags and both ends of the register
  // handshake are released a few cycles after the RCLK domain itself
  task automatic wait_rclk_settled();
    wait (!domain_down[R]);
    wait_until(domain_up_time[R] + 272.0 * rclk_period);
  endtask

  task automatic start_run(input string case_name, input real watchdog);
    domains_reset();
    shadow_reset();
    load_case(case_name);
    watchdog_ns = watchdog;
    clocks_go = 1'b1;
  endtask

  // power-on reset
  task automatic init_run(input bit apply);
    logic [15:0] q;
    bit e;
    // zero-initialised synchronizers hold every reset low from time 0 without
    // an edge, which a flop on a stopped gated clock never sees. Running the
    // release count once first makes the assertion below a real edge.
    #(2800.0 + $urandom_range(1000, 0) / 100.0);
    check_on = 1'b1;
    assert_resets(ALL_RESETS);
    #(200.0);
    release_resets(ALL_RESETS);
    reg_access(1'b0, A_ID, 16'h0000, q, e, 400);
    if (e || q != ID_VALUE) fail($sformatf("ID after reset reads 0x%04h, err %0d", q, e));
    wait_until(unsure_to[M]);
    reg_read_ok(A_STATUS, q);
    if (q[10:8] != 3'b011 || q[4:0] != 5'b00000) begin
      fail($sformatf("STATUS after reset is 0x%04h, expected both ready flags and no status bit", q));
    end
    pclk_ready_check = 1'b0;
    mclk_ready_check = 1'b0;
    if (apply) ensure_config(0);
  endtask

  task automatic drain(input real ns);
    #(ns);
  endtask

  function automatic void final_checks();
    int last;
    drv_close("end of run");
    for (int s = drv_slot + 1; s < n_slots; s++) begin
      if (slot_taken[s] && !slot_drop_ok[s] && !slot_cut_ok[s]) begin
        fail($sformatf("slot %0d (vector frame %0d) never appeared at drv_", s, slot_v[s]));
      end
    end

    // the last row of the final frame has no following row solve, so its
    // writeback is not required here
    last = n_slots - 1;
    if (wb_open && wb_slot == last && wb_pos >= slot_words(last) - slot_groups[last]) begin
      wb_open = 1'b0;
    end
    wr_close("end of run");
    if (row_count_check) row_close();
    for (int s = wb_slot + 1; s < n_slots; s++) begin
      if (slot_wb[s] && !slot_wb_cut_ok[s]) begin
        fail($sformatf("slot %0d (vector frame %0d) was never written back", s, slot_v[s]));
      end
    end
  endfunction

  task automatic finish_run();
    final_checks();
    for (int s = 0; s < n_slots; s++) begin
      if (slot_drv_bad[s] > 0 || slot_wr_bad[s] > 0) begin
        $display("slot %0d (vector frame %0d, %s%s): %0d of %0d drive words and %0d of %0d writeback words wrong",
                 s, slot_v[s], pick(slot_fetched[s], "fetched", "settled"), pick(slot_rowwise[s], ", per row", ""),
                 slot_drv_bad[s], slot_pixels(s), slot_wr_bad[s], slot_words(s));
      end
    end
    $display("run %s: %0d frame starts, %0d drive words, %0d writeback words, %0d read words, %0.1f us simulated",
             test_name, n_slots, drv_words, wr_words, rd_taken, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
    end
    finished = 1'b1;
    $finish;
  endtask

  task automatic expect_pstatus_clean(input string what);
    reg_expect(A_PSTATUS, 16'h0000, 16'h000f, what);
  endtask

  // runs

  task automatic run_workload();
    start_run("workload", 600000.0);
    oclk_phase = pclk_period * 0.37;
    hblank = 16;
    init_run(1'b1);
    measure = 1'b1;
    record_arrival = 1'b1;
    line_period = line_pixels + hblank;
    for (int v = 0; v < nframes; v++) begin
      send_frame(v);
    end
    drain(line_period * pclk_period + 3000.0);
    expect_pstatus_clean("PSTATUS after the workload");
    if (gap_count > 0) begin
      $display("%0d gaps between drive words inside lines, the first before row %0d column %0d of slot 0", gap_count, gap_row, gap_column);
    end
    $display("FIGURE line_cycles %0d", figure_line_cycles);
    $display("FIGURE latency_excess_cycles %0d", figure_latency);
    if (figure_line_cycles != line_pixels) begin
      fail($sformatf("a line of %0d drive words took %0d OCLK cycles", line_pixels, figure_line_cycles));
    end
    if (figure_latency > 48) begin
      fail($sformatf("latency exceeds the input line period by %0d PCLK cycles, more than 48", figure_latency));
    end
    cut_lines();
    queued_lines();
    full_queue_line_starts();
    finish_run();
  endtask

  // wr_ready held low across two solved-row markers of frame 2, so that a row
  // of it is late and the frame after it must be settled
  task automatic late_writeback_row();
    int first;
    rd_gap_pct = 0;
    wr_stall_pct = 0;
    hblank_spread = 0;
    first = n_slots;
    fork
      begin
        for (int v = 0; v < nframes; v++) begin
          send_frame(v);
        end
        send_frame(0);
      end
      begin
        wait (source_slot == first + 2 && source_line == 1 && source_x == line_pixels - 1);
        slot_wb_loose[first + 2] = 1'b1;
        slot_wb_cut_ok[first + 2] = 1'b1;
        wr_stall_pct = 100;
        wait (source_slot == first + 2 && source_line == 4);
        #(70.0 * pclk_period);
        wr_stall_pct = 0;
        wait (n_slots == first + 4);
        slot_fetched[first + 3] = 1'b0;
      end
    join
    drain(3000.0);
    reg_expect(A_PSTATUS, 16'h0002, 16'h000f, "PSTATUS after a late writeback row");
    reg_write_ok(A_PSTATUS, 16'h000f);
    if (!slot_fetched[first + 4]) fail("bench: the frame after the settled one is not fetched");
  endtask

  // a check that tells the state variants apart needs drive words that differ between them
  function automatic void expect_variants_differ(input int v, input int row);
    int base;
    int width;
    base = frame_pixel_base[v] + row * 4 * frame_groups[v];
    width = 4 * frame_groups[v];
    for (int x = 0; x < width; x++) begin
      if (drvf_mem[base + x] != drvs_mem[base + x]) return;
    end
    fatal($sformatf("bench: row %0d of vector frame %0d drives the same words with fetched and settled state", row, v));
  endfunction

  // Frames of two 48-pixel rows, the next frame start two line periods after the last line start. Row 1 of
  // frame 2 leaves from frame 3's line 1 with wr_ready low and is cut. Row 1 of frame 3, solved in the flush
  // line ahead of the late report, reads that row, so it must use settled state.
  task automatic late_row_in_two_row_frames();
    localparam int GROUPS = 12;
    localparam int BLANK = 16;
    int first;
    int slot;
    int period;
    period = 4 * GROUPS + BLANK;
    rd_gap_pct = 0;
    wr_stall_pct = 0;
    hblank = BLANK;
    hblank_spread = 0;
    vgap_extra = 0;
    use_uniform_config(GROUPS, 2);
    uniform_last = -1;
    first = nframes;
    void'(append_uniform_frame(GROUPS, 2, 300, 520, 760, 1'b1));
    void'(append_uniform_frame(GROUPS, 2, 610, 240, 90, 1'b1));
    void'(append_uniform_frame(GROUPS, 2, 450, 450, 450, 1'b1));
    void'(append_uniform_frame(GROUPS, 2, 900, 100, 500, 1'b1));
    void'(append_uniform_frame(GROUPS, 2, 200, 800, 300, 1'b1));
    expect_variants_differ(first + 3, 1);
    slot = n_slots;
    fork
      for (int k = 0; k < 5; k++) begin
        send_frame(first + k);
      end
      begin
        wait (n_slots == slot + 4);
        slot_wb_loose[slot + 2] = 1'b1;
        slot_wb_cut_ok[slot + 2] = 1'b1;
        slot_settled_row[slot + 3] = 1;
        wait_until(slot_start[slot + 3] + (period - 2) * pclk_period);
        wr_stall_pct = 100;
        wait (source_slot == slot + 3 && source_line == 1);
        wait_until(slot_last_line[slot + 3] + (period + 70) * pclk_period);
        wr_stall_pct = 0;
      end
    join
    drain(3000.0);
    reg_expect(A_PSTATUS, 16'h0002, 16'h000f, "PSTATUS after a late writeback row in two-row frames");
    reg_write_ok(A_PSTATUS, 16'h000f);
    vgap_extra = 8;
  endtask

  // Three-row frames whose line period is shorter than the delay of the late report. wr_ready goes low at
  // frame 1's line 1, so frame 1's row 0 fits into the write FIFO and row 1 is cut. Row 1 of frame 2, solved
  // from line 2 on, reads the cut row before its report, so it and row 2 must use settled state.
  task automatic late_row_in_short_lines();
    localparam int GROUPS = 5;
    int blank;
    int spread;
    int first;
    int slot;
    // the report comes 7 cycles later for each iteration beyond two, and so may the line period
    blank = 2 + 7 * (SOLVER_ITERATIONS - 2);
    spread = (SOLVER_ITERATIONS >= 4) ? 7 : 4;
    rd_gap_pct = 0;
    wr_stall_pct = 0;
    hblank = blank;
    hblank_spread = spread;
    vgap_extra = 8;
    use_uniform_config(GROUPS, 3);
    uniform_last = -1;
    first = nframes;
    void'(append_uniform_frame(GROUPS, 3, 300, 520, 760, 1'b1));
    void'(append_uniform_frame(GROUPS, 3, 610, 240, 90, 1'b1));
    void'(append_uniform_frame(GROUPS, 3, 900, 100, 500, 1'b1));
    void'(append_uniform_frame(GROUPS, 3, 200, 800, 300, 1'b1));
    expect_variants_differ(first + 2, 1);
    slot = n_slots;
    fork
      for (int k = 0; k < 4; k++) begin
        send_frame(first + k);
      end
      // Frame 1's rows leave once frame 2 has started, so the bench is told whose wr_first comes next. wr_ready
      // comes back at the late report of row 1, and frame 2's rows leave whole.
      begin
        wait (source_slot == slot + 1 && source_line == 1);
        wr_stall_pct = 100;
        wr_first_slot = slot + 1;
        wait (source_slot == slot + 2 && source_line == 1);
        #((30 + 7 * (SOLVER_ITERATIONS - 2)) * pclk_period);
        wr_stall_pct = 0;
      end
      for (int k = 1; k < 4; k++) begin
        wait (n_slots == slot + k + 1);
        slot_wb_loose[slot + k] = 1'b1;
        slot_wb_cut_ok[slot + k] = 1'b1;
        if (k == 2) slot_settled_row[slot + k] = 1;
        if (k == 3) slot_rowwise[slot + k] = 1'b1;
      end
    join
    drain(3000.0);
    reg_expect(A_PSTATUS, 16'h0002, 16'h000f, "PSTATUS after late writeback rows in short lines");
    reg_write_ok(A_PSTATUS, 16'h000f);
    hblank_spread = 0;
  endtask

  task automatic run_frames();
    start_run("frames", 200000.0);
    oclk_phase = pclk_period * 0.53;
    hblank = 16;
    hblank_spread = 8;
    rd_gap_pct = 25;
    wr_stall_pct = 20;
    init_run(1'b1);
    for (int v = 0; v < nframes; v++) begin
      send_frame(v);
    end
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after the frames");
    for (int s = 0; s < n_slots; s++) begin
      if (slot_fetched[s] != (s > 0)) fail($sformatf("bench: slot %0d has the wrong state variant", s));
    end
    late_writeback_row();
    late_row_in_two_row_frames();
    finish_run();
  endtask

  task automatic run_back_to_back();
    start_run("frames", 200000.0);
    oclk_phase = pclk_period * 0.91;
    hblank = 0;
    vgap_extra = 0;
    init_run(1'b1);
    for (int v = 0; v < nframes; v++) begin
      send_frame(v);
    end
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after back-to-back lines");
    late_row_in_short_lines();
    finish_run();
  endtask

  // table write k is issued at point kind[k] of frame k and must be used
  // from frame k+1 on. Write 3 of the case sets FRONT_MIN, so it is issued
  // early in its frame, where a landing before the window would show.
  int table_write_point [5] = '{4, 2, 3, 0, 5};

  task automatic issue_table_write(input int k, input int point, input int s);
    int kind;
    real t_issue;
    real t_open;
    logic [7:0] a;
    logic [15:0] d;
    logic [15:0] q;
    bit e;
    kind = point;
    if (kind == 5 && k + 1 >= nframes) kind = 4;
    a = table_write_mem[k][23:16];
    d = table_write_mem[k][15:0];
    if (kind == 5 && (a == A_FRAME_ROWS || a == A_LINE_GROUPS)) begin
      fatal($sformatf("table write %0d changes the geometry after the frame start of the frame that uses it", k));
    end
    case (kind)
      0: wait (source_slot == s && source_line == 1 && source_x >= 2);
      1: wait (source_slot == s && source_line == slot_rows[s] / 2);
      2: wait (source_slot == s && source_line == slot_rows[s] - 1 && source_x >= slot_line_pixels(s) / 2);
      3: begin
        wait (source_slot == s && source_line == -1);
        wait_until(slot_last_line[s] + (slot_line_period[s] + 3) * pclk_period);
      end
      4: begin
        wait (source_slot == s && source_line == -1);
        wait_until(slot_last_line[s] + (slot_line_period[s] + slot_line_pixels(s) + 80) * pclk_period);
      end
      default: wait (source_slot == s + 1 && source_line == 0 && source_x >= 2);
    endcase
    t_issue = $realtime;
    reg_access(1'b1, a, d, q, e, 20000);
    if (e) fail($sformatf("table write %0d (0x%02h <= 0x%04h) ended with reg_err", k, a, d));
    shadow[a] = d & reg_mask(a);
    table_writes_landed = k + 1;
    t_open = slot_last_line[s] + (slot_line_period[s] + slot_line_pixels(s)) * pclk_period;
    if (kind <= 3 && reg_ack_time < t_open) begin
      fail($sformatf("table write %0d issued inside frame %0d was acknowledged at %0.1f ns, before its flush line ended (%0.1f ns)",
                     k, k, reg_ack_time, t_open));
    end
    if (kind >= 4 && reg_cycles > 30) begin
      fail($sformatf("table write %0d issued in the open window took %0d RCLK cycles", k, reg_cycles));
    end
    $display("table write %0d (0x%02h <= 0x%04h) issued at point %0d of frame %0d, %0.1f ns, acknowledged after %0d RCLK cycles",
             k, a, d, kind, k, t_issue, reg_cycles);
    reg_expect(a, d & reg_mask(a), 16'hffff, "table entry after its write");
  endtask

  // a still grey image with the reset tables, each frame reading back the
  // states that the one before wrote, then frames of other colours
  task automatic still_grey();
    int first;
    int v;
    config_auto = 1'b1;
    hold_line1 = 1'b0;
    vgap_extra = 8;
    use_uniform_config(4, 4);
    first = nframes;
    for (int k = 0; k < 4; k++) begin
      v = append_uniform_frame(4, 4, 544, 544, 544, 1'b1);
    end
    if (drvf_mem[frame_pixel_base[v]][39:30] != 10'd543) begin
      fatal($sformatf("bench: the grey back drive settles at %0d, not at 543", drvf_mem[frame_pixel_base[v]][39:30]));
    end
    v = append_uniform_frame(4, 4, 200, 700, 400, 1'b1);
    v = append_uniform_frame(4, 4, 900, 100, 620, 1'b1);
    v = append_uniform_frame(4, 4, 330, 330, 330, 1'b1);
    for (int k = first; k < nframes; k++) begin
      send_frame(k);
    end
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after the grey frames");
  endtask

  task automatic run_tables();
    start_run("tables", 300000.0);
    oclk_phase = pclk_period * 0.11;
    hblank = 16;
    init_run(1'b1);
    config_auto = 1'b0;
    hold_line1 = 1'b1;
    vgap_extra = 3 * (line_pixels + hblank) + 100;
    fork
      begin
        for (int v = 0; v < nframes; v++) begin
          send_frame(v);
        end
      end
      begin
        for (int k = 0; k < n_table_writes && k < nframes; k++) begin
          issue_table_write(k, table_write_point[k % 5], k);
        end
      end
    join
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after the table writes");
    still_grey();
    finish_run();
  endtask

  // geometry write k is held from inside frame k, so that it lands in the
  // window while the frame's last row is still to be written back
  int geometry_write_point [5] = '{0, 2, 3, 1, 4};

  task automatic geometry_frames(input int first_slot);
    table_writes_landed = 0;
    fork
      begin
        for (int v = 0; v < nframes; v++) begin
          send_frame(v);
        end
      end
      begin
        for (int k = 0; k < n_table_writes && k < nframes; k++) begin
          issue_table_write(k, geometry_write_point[k % 5], first_slot + k);
        end
      end
    join
  endtask

  // Frame 2's read stream comes only after its last row swap and must be
  // discarded; frame 3's follows at once and must be used.
  task automatic late_stream();
    int first;
    int base;
    int taken;
    int colour [5][3] = '{'{120, 480, 860}, '{700, 300, 90}, '{512, 512, 512}, '{260, 940, 610}, '{880, 160, 430}};
    config_auto = 1'b1;
    hold_frame_start = 1'b0;
    row_count_check = 1'b0;
    rd_late_slot = -1;
    vgap_extra = 8;
    use_uniform_config(3, 2);
    base = nframes;
    for (int k = 0; k < 5; k++) begin
      void'(append_uniform_frame(3, 2, colour[k][0], colour[k][1], colour[k][2], 1'b0));
    end
    rd_script_start();
    first = n_slots;
    fork
      begin
        for (int k = 0; k < 5; k++) begin
          send_frame(base + k);
        end
      end
      begin
        wait (n_slots == first + 1);
        rd_offer(base, 0, 6, taken);
        wait (n_slots == first + 2);
        rd_offer(base + 1, 0, 6, taken);
        wait (n_slots == first + 3);
        slot_fetched[first + 2] = 1'b0;
        wait (source_line == 1);
        wait_until(slot_last_line[first + 2] + 40.0 * pclk_period);
        rd_offer(base + 2, 0, 6, taken);
        rd_offer(base + 3, 0, 6, taken);
        wait (n_slots == first + 5);
        rd_offer(base + 4, 0, 6, taken);
      end
    join
    drain(2000.0);
    reg_expect(A_PSTATUS, 16'h0001, 16'h000f, "PSTATUS after a read stream that came after its frame");
    reg_write_ok(A_PSTATUS, 16'h000f);
    if (!slot_fetched[first + 3]) fail("bench: the frame after the late stream is not fetched");
  endtask

  task automatic run_geometry();
    int expected_rows;
    int first_slot;
    int ahead_min;
    real t_open;
    start_run("geometry", 200000.0);
    oclk_phase = pclk_period * 0.23;
    hblank = 16;
    init_run(1'b1);
    config_auto = 1'b0;
    hold_frame_start = 1'b1;
    vgap_extra = 3 * (line_pixels + hblank) + 100;

    // rows are a line period of at least 24 PCLK cycles apart, and a row of
    // at most four words leaves in a burst when wr_ready stays high
    row_count_check = 1'b1;
    row_gap = 8.0 * mclk_period;

    // the same frames a second time, each frame's read stream offered as soon
    // as the previous frame's words are taken, from the last frame of the
    // first pass on. Row 0 of a frame in a new LINE_GROUPS then waits in the
    // read FIFO while the geometry write lands. The last row of the second
    // pass's frame 2 comes after its swap, so it is settled and sets
    // FETCH_LATE, and its words must not hold up the next frame's.
    rd_late_slot = nframes + 2;
    fork
      begin
        wait (n_slots == nframes);
        for (int v = 0; v < nframes; v++) begin
          rd_plan.push_back(v);
        end
      end
    join_none
    geometry_frames(0);
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after the geometry changes");
    first_slot = n_slots;
    ensure_config(0);
    geometry_frames(first_slot);
    drain(3000.0);
    reg_expect(A_PSTATUS, 16'h0001, 16'h000f, "PSTATUS after the second pass with one late row");
    reg_write_ok(A_PSTATUS, 16'h000f);
    expect_pstatus_clean("PSTATUS after clearing FETCH_LATE");
    for (int s = 0; s < n_slots; s++) begin
      if (slot_fetched[s] != (s > 0)) fail($sformatf("bench: slot %0d has the wrong state variant", s));
    end

    // every frame of the second pass fills the read FIFO ahead of its frame
    // start, and after a LINE_GROUPS change the first word enters before the
    // window in which the change lands
    for (int s = first_slot; s < n_slots; s++) begin
      t_open = slot_last_line[s - 1] + (slot_line_period[s - 1] + slot_line_pixels(s - 1)) * pclk_period;
      ahead_min = (slot_words(s) < 8) ? slot_words(s) : 8;
      $display("slot %0d (vector frame %0d, %0d groups after %0d): %0d read words taken ahead of the frame start, the first at %0.1f ns, the flush line before it ends at %0.1f ns",
               s, slot_v[s], slot_groups[s], slot_groups[s - 1], slot_rd_ahead[s], slot_rd_ahead_time[s], t_open);
      if (slot_rd_ahead[s] < ahead_min) begin
        fail($sformatf("slot %0d: the slice took %0d read words ahead of the frame start, fewer than the %0d that its read FIFO holds",
                       s, slot_rd_ahead[s], ahead_min));
      end
      if (slot_groups[s] != slot_groups[s - 1] && slot_rd_ahead_time[s] >= t_open) begin
        fail($sformatf("bench: the read stream of slot %0d did not go ahead of the window", s));
      end
    end

    // every row but the last one of the final frame
    row_close();
    expected_rows = -1;
    for (int s = 0; s < n_slots; s++) begin
      expected_rows += slot_rows[s];
    end
    if (rows_counted != expected_rows) fail($sformatf("%0d writeback rows counted, expected %0d", rows_counted, expected_rows));
    $display("%0d writeback rows counted", rows_counted);
    line0_geometry_frames();
    late_stream();
    finish_run();
  endtask

  task automatic run_pauses();
    logic [15:0] q;
    start_run("frames", 300000.0);
    oclk_phase = pclk_period * 0.47;
    oclk_period = pclk_period * 1.0002;
    hblank = 16;
    vgap_extra = 13;
    init_run(1'b1);

    // pauses of 8 OCLK cycles a line period
    ready_period = line_pixels + hblank;
    ready_pause = 8;
    ready_offset = 5;
    ready_mode = 2;
    for (int v = 0; v < nframes; v++) begin
      send_frame(v);
    end
    drain(2000.0);
    reg_expect(A_PSTATUS, 16'h0000, 16'h000f, "PSTATUS after pauses of 8 cycles a line");
    stalls_across_line_starts();

    // pauses far beyond that, in the middle rows only, so that frame starts survive
    ready_pause = ready_period - 8;
    ready_offset = 0;
    ready_mode = 3;
    lossy_frames = 1'b1;
    reg_write_ok(A_IRQ_ENABLE, 16'h0008);
    irq_enable = 16'h0008;
    for (int v = 0; v < nframes; v++) begin
      send_frame(v);
    end
    ready_mode = 0;
    drain(2000.0);
    if (drv_dropped == 0) fail("pauses beyond the contract dropped no drive word");
    $display("pauses beyond the contract dropped %0d drive words", drv_dropped);
    reg_expect(A_PSTATUS, 16'h0004, 16'h0007, "PSTATUS after long pauses");
    reg_expect(A_STATUS, 16'h0400, 16'h0400, "STATUS.PCLK_ERROR after an overflow");
    if (!reg_irq) fail("reg_irq low although PCLK_ERROR is set and enabled");
    reg_write_ok(A_PSTATUS, 16'h000f);
    reg_expect(A_PSTATUS, 16'h0000, 16'h000f, "PSTATUS after write 1 to clear");
    repeat (4) @(negedge rclk);
    reg_expect(A_STATUS, 16'h0000, 16'h0400, "STATUS.PCLK_ERROR after PSTATUS was cleared");
    if (reg_irq) fail("reg_irq still high after PSTATUS was cleared");
    finish_run();
  endtask

  // drv_ready stalls, planned at each line start on pix_ for the period it
  // opens. an interval one OCLK period long holds exactly one rising edge.
  bit  stall_random = 1'b0;
  int  stall_periods = 0;
  int  stall_planned = 0;
  int  stall_edges = 0;
  int  stall_busy = 0;
  real stall_from [$];
  real stall_to [$];

  function automatic bit stall_due(input real t);
    while (stall_to.size() > 0 && stall_to[0] <= t) begin
      void'(stall_from.pop_front());
      void'(stall_to.pop_front());
    end
    if (stall_from.size() == 0 || t < stall_from[0]) return 1'b0;
    stall_edges++;
    if (drv_valid) stall_busy++;
    return 1'b1;
  endfunction

  // the first and last edges of a period are left out, so that no interval
  // reaches a line start
  function automatic void plan_stalls(input real t, input int s, input int line);
    real period;
    int  edges;
    int  j;
    bit  picked [];
    period = (slot_line_pixels(s) + hblank) * pclk_period;
    if (stall_random) begin
      edges = int'($floor(period / oclk_period)) - 1;
      picked = new[edges];
      for (int n = 0; n < 8; n++) begin
        do j = int'($urandom_range(edges - 1, 1)); while (picked[j]);
        picked[j] = 1'b1;
      end
      for (j = 1; j < edges; j++) begin
        if (picked[j]) begin
          stall_from.push_back(t + j * oclk_period);
          stall_to.push_back(t + (j + 1) * oclk_period);
        end
      end
      stall_periods++;
      stall_planned += 8;
    end else if (line % 2 == 1 && line + 1 < slot_rows[s]) begin
      stall_from.push_back(t + period - 8.0 * oclk_period);
      stall_to.push_back(t + period + 8.0 * oclk_period);
      stall_periods += 2;
      stall_planned += 16;
    end
  endfunction

  always @(posedge pclk) begin
    if (ready_mode == 4 && pix_valid && pix_line_start && source_slot >= 0 && source_line >= 0) begin
      plan_stalls($realtime, source_slot, source_line);
    end
  end

  task automatic stall_pass(input bit random_places, input int passes, input string what);
    stall_random = random_places;
    stall_periods = 0;
    stall_planned = 0;
    stall_edges = 0;
    stall_busy = 0;
    ready_mode = 4;
    for (int k = 0; k < passes; k++) begin
      for (int v = 0; v < nframes; v++) begin
        send_frame(v);
      end
    end
    drain(2000.0);
    ready_mode = 0;
    $display("%s: %0d line periods, %0d stalled OCLK cycles, %0d of them with a word waiting",
             what, stall_periods, stall_edges, stall_busy);
    if (stall_edges != stall_planned) begin
      fail($sformatf("bench: %s: %0d OCLK cycles stalled, %0d planned", what, stall_edges, stall_planned));
    end
    if (!random_places && stall_busy != stall_edges) begin
      fail($sformatf("bench: %s: only %0d of %0d stalled cycles met a waiting word", what, stall_busy, stall_edges));
    end
    reg_expect(A_PSTATUS, 16'h0000, 16'h000f, $sformatf("PSTATUS after %s", what));
    reg_write_ok(A_PSTATUS, 16'h000f);
  endtask

  // 8 stalled cycles a line period, first 16 in a row across line starts
  // while a row's words flow, then at random places
  task automatic stalls_across_line_starts();
    stall_pass(1'b0, 1, "16 stalled cycles across line starts");
    stall_pass(1'b1, 3, "8 stalled cycles at random places in each line period");
  endtask

  // the line is cut inside the run of equal pixels that ends it, so that the
  // line completed with its last pixel is the vectors' own, and late enough
  // that the next line's pixels arriving during the completion fit the line
  // queue, since a full queue cuts that line too
  task automatic cut_line_frame(input int v, input int line, input int gap);
    int base;
    int width;
    int kept;
    width = 4 * frame_groups[v];
    base = frame_pixel_base[v] + line * width;
    kept = width;
    while (kept > 1 && kept > width - gap - LINE_QUEUE && pix_mem[base + kept - 2] == pix_mem[base + width - 1]) kept--;
    if (width - kept <= gap || line + 2 >= frame_rows[v]) begin
      fatal($sformatf("bench: line %0d of vector frame %0d cannot be cut with %0d missing pixels and a gap of %0d",
                      line, v, width - kept, gap));
    end
    cut_line = line;
    cut_pixels = kept;
    cut_gap = gap;
    send_frame(v);
    $display("line %0d of slot %0d (vector frame %0d) cut after %0d of %0d pixels, %0d idle cycles before the next line start",
             line, n_slots - 1, v, kept, width, gap);
    reg_expect(A_PSTATUS, 16'h0008, 16'h000f,
               $sformatf("PSTATUS after line %0d of slot %0d was cut after %0d of %0d pixels with a gap of %0d",
                         line, n_slots - 1, kept, width, gap));
    reg_write_ok(A_PSTATUS, 16'h0008);
  endtask

  // frame 0 leaves other pixels in the line buffer before the cut of line 0
  task automatic cut_lines();
    measure = 1'b0;
    record_arrival = 1'b0;
    cut_line_frame(1, 1, 16);
    send_frame(0);
    cut_line_frame(2, 0, 0);
    cut_line_frame(1, 1, 0);
    cut_line_frame(2, 1, 3);
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after the cut lines");
  endtask

  // Three uniform frames of 3 lines of 32 pixels, in which the pixels that the slice must ignore
  // take another colour. The frame start of the second frame comes 18 cycles before the flush line
  // of the first ends, so its line 0 fills the line queue and is cut after 16 pixels. Line 1 then
  // waits 2 cycles in the queue, and a one-cycle gap cuts it after 20 pixels with 2 of them queued.
  // The first frame has long blanking, because the last row of the full-width frame before it is
  // written back during one of its line periods.
  task automatic queued_lines();
    localparam logic [29:0] IGNORED_RGB = {10'd1023, 10'd0, 10'd1023};
    localparam int FIRST_BLANK = 400;
    localparam int WAIT = LINE_QUEUE + 2;
    int first;
    int base;
    int width;
    int expected;
    real spacing;
    use_uniform_config(8, 3);
    width = 4 * 8;
    hblank_spread = 0;
    first = nframes;
    void'(append_uniform_frame(8, 3, 300, 520, 760, 1'b0));
    void'(append_uniform_frame(8, 3, 610, 240, 90, 1'b0));
    void'(append_uniform_frame(8, 3, 450, 450, 450, 1'b0));
    base = frame_pixel_base[first + 1];
    for (int x = LINE_QUEUE; x < width; x++) pix_mem[base + x] = IGNORED_RGB;
    for (int x = 20; x < width; x++) pix_mem[base + width + x] = IGNORED_RGB;

    for (int k = 0; k < 3; k++) begin
      hblank = (k == 0) ? FIRST_BLANK : 16;
      vgap_extra = (k == 0) ? -(FIRST_BLANK + WAIT) : 8;
      pause_line = (k == 1) ? 1 : -1;
      pause_pixels = 20;
      send_frame(first + k);
    end

    // the flush line ends a line period and a line after the last line start
    expected = 2 * width + FIRST_BLANK - WAIT;
    spacing = (slot_start[n_slots - 2] - slot_last_line[n_slots - 3]) / pclk_period;
    if (spacing < expected - 0.5 || spacing > expected + 0.5) begin
      fatal($sformatf("bench: the frame start of slot %0d came %0.1f cycles after the last line start before it, not %0d",
                      n_slots - 2, spacing, expected));
    end
    drain(3000.0);
    reg_expect(A_PSTATUS, 16'h0008, 16'h000f, "PSTATUS after lines cut by a full line queue and by a gap in the queue");
    reg_write_ok(A_PSTATUS, 16'h0008);
    expect_pstatus_clean("PSTATUS after the queued lines");
  endtask

  // Uniform frames of 6 rows of 8 groups, in which frames 1 and 3 have their lines back to back with
  // no idle cycle. In frame 1, line 1 has one pixel and line 2 has 17, so line 2 fills the line queue
  // while line 1 is completed and is cut after 16 pixels, and line 3's start meets the full queue. It
  // waits until line 2 is taken, and line 3 is completed with its first pixel. Line 4 is cut after 16
  // pixels in the same way, and line 5's start waits as line 3's did. In frame 3, lines 3 and 4 have one
  // pixel, so the starts of lines 4 and 5 come while line 3's waits, and their lines repeat line 3.
  // Frame 2 starts two line periods after frame 1's last line start and frame 4 six after frame 3's,
  // once frame 3's flush line has ended. The pixels that the slice must ignore take another colour.
  localparam int FULL_QUEUE_FRAMES = 5;

  bit full_queue_watch = 1'b0;
  int full_queue_drv_frame = -1;
  int full_queue_wr_frame = -1;
  int full_queue_drv_words [FULL_QUEUE_FRAMES];
  int full_queue_drv_rows [FULL_QUEUE_FRAMES];
  int full_queue_wr_words [FULL_QUEUE_FRAMES];

  task automatic send_damaged_frame(input int v, input int length [6], input int kept [6], input int periods_after);
    localparam logic [29:0] IGNORED_RGB = {10'd0, 10'd1023, 10'd0};
    int base;
    int width;
    int s;
    width = 4 * frame_groups[v];
    base = frame_pixel_base[v];
    for (int r = 0; r < 6; r++) begin
      for (int x = kept[r]; x < width; x++) pix_mem[base + r * width + x] = IGNORED_RGB;
    end
    frame_gate(v);
    s = -1;
    for (int r = 0; r < 6; r++) begin
      for (int x = 0; x < length[r]; x++) begin
        @(negedge pclk);
        pix_valid = 1'b1;
        pix_rgb = pix_mem[base + r * width + x];
        pix_line_start = (x == 0);
        pix_frame_start = (r == 0 && x == 0);
        if (r == 0 && x == 0) begin
          s = open_slot(v, $realtime + pclk_period / 2.0);
          rd_next_slot = s;
        end
        if (r == 5 && x == 0) slot_last_line[s] = $realtime + pclk_period / 2.0;
        source_slot = s;
        source_frame = v;
        source_line = r;
        source_x = x;
      end
    end
    slot_line_period[s] = length[4];
    idle_pixels(1);
    source_line = -1;
    idle_pixels(periods_after * width - length[5] - 1);
  endtask

  task automatic full_queue_line_starts();
    int single_wait [6] = '{32, 1, 17, 32, 32, 32};
    int single_kept [6] = '{32, 1, 16, 1, 16, 1};
    int many_wait [6] = '{32, 1, 17, 1, 1, 32};
    int many_kept [6] = '{32, 1, 16, 1, 0, 0};
    int periods [FULL_QUEUE_FRAMES] = '{0, 2, 0, 6, 0};
    int first;
    int first_slot;
    real spacing;
    use_uniform_config(8, 6);
    hblank = 16;
    hblank_spread = 0;
    vgap_extra = 8;
    first = nframes;
    first_slot = n_slots;
    void'(append_uniform_frame(8, 6, 820, 410, 130, 1'b0));
    void'(append_uniform_frame(8, 6, 240, 690, 900, 1'b0));
    void'(append_uniform_frame(8, 6, 560, 560, 300, 1'b0));
    void'(append_uniform_frame(8, 6, 130, 900, 470, 1'b0));
    void'(append_uniform_frame(8, 6, 700, 350, 610, 1'b0));

    // words and rows of each frame at the ports
    full_queue_watch = 1'b1;
    fork
      while (full_queue_watch) begin
        @(posedge oclk);
        if (drv_valid && drv_ready) begin
          if (drv_frame_start) full_queue_drv_frame++;
          if (full_queue_drv_frame >= 0 && full_queue_drv_frame < FULL_QUEUE_FRAMES) begin
            full_queue_drv_words[full_queue_drv_frame]++;
            if (drv_line_start) full_queue_drv_rows[full_queue_drv_frame]++;
          end
        end
      end
      while (full_queue_watch) begin
        @(posedge mclk);
        if (wr_valid && wr_ready) begin
          if (wr_first) full_queue_wr_frame++;
          if (full_queue_wr_frame >= 0 && full_queue_wr_frame < FULL_QUEUE_FRAMES) full_queue_wr_words[full_queue_wr_frame]++;
        end
      end
    join_none

    send_frame(first);
    send_damaged_frame(first + 1, single_wait, single_kept, 2);
    send_frame(first + 2);
    send_damaged_frame(first + 3, many_wait, many_kept, 6);
    send_frame(first + 4);
    for (int k = 1; k < FULL_QUEUE_FRAMES; k += 2) begin
      spacing = (slot_start[first_slot + k + 1] - slot_last_line[first_slot + k]) / pclk_period;
      if (spacing < periods[k] * 32 - 0.5 || spacing > periods[k] * 32 + 0.5) begin
        fatal($sformatf("bench: the frame start of slot %0d came %0.1f cycles after the last line start before it, not %0d",
                        first_slot + k + 1, spacing, periods[k] * 32));
      end
    end
    drain(3000.0);
    full_queue_watch = 1'b0;

    for (int k = 1; k < FULL_QUEUE_FRAMES; k += 2) begin
      $display("slot %0d with line starts at a full line queue: %0d rows of drive words (%0d words), %0d writeback words",
               first_slot + k, full_queue_drv_rows[k], full_queue_drv_words[k], full_queue_wr_words[k]);
      if (full_queue_drv_rows[k] != 6 || full_queue_drv_words[k] != 6 * 32) begin
        fail($sformatf("slot %0d, whose line starts met a full line queue, left %0d rows of drive words (%0d words), expected 6 rows of 32",
                       first_slot + k, full_queue_drv_rows[k], full_queue_drv_words[k]));
      end
      if (full_queue_wr_words[k] != 6 * 8) begin
        fail($sformatf("slot %0d, whose line starts met a full line queue, left %0d writeback words, expected 6 rows of 8",
                       first_slot + k, full_queue_wr_words[k]));
      end
    end
    reg_expect(A_PSTATUS, 16'h0008, 16'h000f, "PSTATUS after line starts that met a full line queue");
    reg_write_ok(A_PSTATUS, 16'h0008);
    expect_pstatus_clean("PSTATUS after the frames with line starts at a full line queue");
  endtask

  // with 16-pixel lines, no blanking and the shortest vertical gap, line 1
  // of each frame arrives before the previous flush line has left the
  // solver, so a held write must wait until the stream ends
  task automatic held_write_over_short_frames(input logic [7:0] a, input logic [15:0] d, input int frame, input int line);
    logic [15:0] q;
    bit e;
    int first;
    int last;
    real t_open;
    first = n_slots;
    fork
      for (int v = 0; v < nframes; v++) begin
        send_frame(v);
      end
      begin
        wait (source_slot == first + frame && source_line == line);
        reg_access(1'b1, a, d, q, e, 20000);
      end
    join
    last = n_slots - 1;
    t_open = slot_last_line[last] + (slot_line_period[last] + slot_line_pixels(last)) * pclk_period;
    if (e) begin
      fail($sformatf("write 0x%02h <= 0x%04h held over short frames ended with reg_err", a, d));
    end else if (reg_ack_time < t_open) begin
      fail($sformatf("write 0x%02h <= 0x%04h issued in line %0d of slot %0d was acknowledged at %0.1f ns, before the flush line of slot %0d, the last of the stream, ended (%0.1f ns)",
                     a, d, line, first + frame, reg_ack_time, last, t_open));
    end
    shadow[a] = d & reg_mask(a);
    reg_expect(a, d & reg_mask(a), 16'hffff, "register written over short frames");
  endtask

  task automatic short_frames();
    int saved_hblank;
    int saved_vgap;
    saved_hblank = hblank;
    saved_vgap = vgap_extra;
    reg_write_ok(A_TIMEOUT, 16'd8192);
    ensure_config(0);
    config_auto = 1'b0;
    hblank = 0;
    vgap_extra = 0;
    held_write_over_short_frames(A_GAIN_BACK, 16'h0000, 1, 1);
    ensure_config(0);
    held_write_over_short_frames(A_GAIN_FRONT, 16'h0000, 4, 2);
    ensure_config(0);
    config_auto = 1'b1;
    hblank = saved_hblank;
    vgap_extra = saved_vgap;
    drain(1000.0);
    expect_pstatus_clean("PSTATUS after the short frames");
  endtask

  // write k lands in line 0 of frame k, which 200 idle cycles follow, and
  // still applies from frame k+1 on
  task automatic line0_geometry_write(input int k, input int s);
    logic [7:0] a;
    logic [15:0] d;
    logic [15:0] q;
    bit e;
    a = table_write_mem[k][23:16];
    d = table_write_mem[k][15:0];
    wait (source_slot == s && source_line == 0 && source_x >= 2);
    reg_access(1'b1, a, d, q, e, 2000);
    if (e) fail($sformatf("geometry write %0d (0x%02h <= 0x%04h) in line 0 ended with reg_err", k, a, d));
    if (source_slot != s || source_line != 0) begin
      fail($sformatf("geometry write %0d issued in line 0 of slot %0d was acknowledged after line 1 started, so the window was shut in line 0", k, s));
    end
    $display("geometry write %0d (0x%02h <= 0x%04h) in line 0 of slot %0d acknowledged after %0d RCLK cycles",
             k, a, d, s, reg_cycles);
    shadow[a] = d & reg_mask(a);
    table_writes_landed = k + 1;
  endtask

  task automatic line0_geometry_frames();
    int first;
    ensure_config(0);
    first = n_slots;
    table_writes_landed = 0;
    fork
      for (int v = 0; v < nframes; v++) begin
        stall_line = 0;
        stall_cycles = 200;
        send_frame(v);
      end
      for (int k = 0; k < n_table_writes && k + 1 < nframes; k++) begin
        line0_geometry_write(k, first + k);
      end
    join
    drain(3000.0);
    expect_pstatus_clean("PSTATUS after geometry writes in line 0");
  endtask

  // plans a reset of 160 ns whose release falls on pixel 2 of line 'line'
  // of the next frame sent, between a falling and a rising edge of pclk
  task automatic reset_in_line(input logic [3:0] mask, input int first_slot, input int line);
    real t0;
    real t_release;
    wait (source_slot >= first_slot && source_line == line - 1 && source_x == 0);
    t0 = $realtime;
    t_release = t0 + (line_pixels + hblank + 2) * pclk_period + pclk_period * ($urandom_range(400, 50) / 1000.0);
    reset_at(mask, t_release - 160.0, t_release);
  endtask

  task automatic run_resets();
    logic [15:0] q;
    bit e;
    real t0;
    real t_release;
    int k;
    start_run("small", 400000.0);
    oclk_phase = pclk_period * 0.43;
    hblank = 16;

    // random start state
    #(1.0);
    ready_mode = 1;
    random_traffic(3500.0);

    // all resets, with pixels, rd_ words and a register read present in the
    // first cycle after the release
    @(negedge pclk);
    t0 = $realtime;
    k = int'($ceil(160.0 / pclk_period)) + 2;
    t_release = t0 + k * pclk_period + pclk_period * ($urandom_range(400, 50) / 1000.0);
    // Checks start as the resets are asserted. Until then the slice runs from its random start
    // state, which may still send words out.
    fork
      reset_at(ALL_RESETS, t_release - 160.0, t_release);
      begin
        #(t_release - 160.0 - $realtime);
        check_on = 1'b1;
      end
    join_none
    idle_pixels(1);
    ready_mode = 0;
    reg_get_lock();
    @(negedge rclk);
    reg_begin(1'b0, A_ID, 16'h0000);
    idle_pixels(k - 2);
    fork
      send_frame(0);
    join_none
    reg_wait(q, e, 400);
    reg_end();
    if (e || q != ID_VALUE) fail($sformatf("ID read held over the reset returned 0x%04h, err %0d", q, e));
    if ($realtime - t_release < 256.0 * rclk_period) begin
      fail($sformatf("register read served %0.1f ns after rclk_rst_n release, inside the release count", $realtime - t_release));
    end
    wait (source_line == -1);
    idle_pixels(4);
    if (slot_taken[0]) fail("bench: the frame sent in the release count was counted as taken");
    reg_read_ok(A_STATUS, q);
    if (q[4:0] != 5'b00000) fail($sformatf("STATUS after all resets is 0x%04h, a sticky bit is set", q));
    expect_pstatus_clean("PSTATUS after all resets");
    send_frame(1);
    send_frame(2);

    // pclk_rst_n alone, released in mid-line
    fork
      begin
        send_frame(3);
        send_frame(4);
        send_frame(5);
      end
      begin
        reset_in_line(4'b0001, n_slots, 2);
        reg_get_lock();
        @(negedge rclk);
        reg_begin(1'b0, A_GAIN_BACK, 16'h0000);
        reg_wait(q, e, 100);
        reg_end();
        if (!e) fail("PCLK register read in the first RCLK cycle after pclk_rst_n release did not end with reg_err");
      end
    join
    expect_pstatus_clean("PSTATUS after the PCLK reset");

    // mclk_rst_n alone
    fork
      begin
        send_frame(6);
        send_frame(7);
        send_frame(0);
        send_frame(1);
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 1);
        #(pclk_period * $urandom_range(30, 1) + 0.37);
        assert_resets(4'b0010);
        #(160.0);
        release_resets(4'b0010);
        reg_get_lock();
        @(negedge rclk);
        reg_begin(1'b0, A_STATUS, 16'h0000);
        reg_wait(q, e, 20);
        reg_end();
        if (e || q[9]) fail($sformatf("STATUS read right after mclk_rst_n release is 0x%04h, err %0d: MCLK_READY must still be clear", q, e));
      end
    join

    // oclk_rst_n alone
    fork
      begin
        send_frame(2);
        send_frame(3);
        send_frame(4);
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 2);
        #(pclk_period * $urandom_range(30, 1) + 0.51);

        // asserted just after a rising edge with a word on the port, so that
        // only an asynchronous assertion clears drv_valid before the next edge
        k = 0;
        do begin
          @(posedge oclk);
          #(0.2 * oclk_period);
          k++;
        end while (!drv_valid && k < 200);
        if (!drv_valid) fail("bench: no drive word on the port to cut with oclk_rst_n");
        assert_resets(4'b0100);
        #(0.1 * oclk_period);
        if (drv_valid) fail("drv_valid still high after oclk_rst_n was asserted, before any OCLK edge");
        #(160.0);
        release_resets(4'b0100);
      end
    join

    // rclk_rst_n alone, with a read held over it
    fork
      begin
        for (int f = 0; f < 6; f++) begin
          send_frame((5 + f) % nframes);
        end
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 1);
        #(rclk_period * $urandom_range(3, 0) + 1.9);
        t0 = $realtime;
        fork
          reset_at(4'b1000, t0, t0 + 160.0);
        join_none
        reg_get_lock();
        @(negedge rclk);
        reg_begin(1'b0, A_TIMEOUT, 16'h0000);
        reg_wait(q, e, 400);
        reg_end();
        if (e || q != 16'd8192) fail($sformatf("TIMEOUT read held over rclk_rst_n returned 0x%04h, err %0d", q, e));
        reg_expect(A_GAIN_BACK, shadow[A_GAIN_BACK], 16'hffff, "PCLK register after the RCLK reset");
      end
    join

    // all together in mid-traffic
    fork
      begin
        send_frame(3);
        send_frame(4);
        send_frame(5);
        send_frame(6);
      end
      begin
        reset_in_line(ALL_RESETS, n_slots, 2);
      end
    join
    send_frame(7);
    send_frame(0);
    drain(3000.0);
    reg_read_ok(A_STATUS, q);
    if (q[4:3] != 2'b00 || q[1:0] != 2'b00) fail($sformatf("STATUS is 0x%04h after port resets: a loss or a restart was reported", q));
    finish_run();
  endtask

  // pclk_rst_n just after a table write enters the handshake, with RCLK stopped until the PCLK datapath is
  // released, so that the PCLK end runs again before the RCLK end withdraws the request. The write must end
  // with reg_err and one reg_ack, and must not land after the reset.
  task automatic withdrawn_write(input bit answered_first);
    logic [7:0] a;
    logic [15:0] value;
    logic [15:0] q;
    bit e;
    int acks;
    real t0;
    a = A_BACK_TABLE + 8'd12;
    value = (shadow[a] ^ 16'h0033) & reg_mask(a);
    if (answered_first) reg_read_ok(A_GAIN_BACK, q);
    reg_get_lock();
    @(negedge rclk);
    reg_begin(1'b1, a, value);
    @(posedge rclk);
    #(1.5);
    t0 = $realtime;
    assert_resets(4'b0001);
    stop_clock(R, 1'b0);
    #(160.0);
    release_resets(4'b0001);
    wait_until(unsure_to[P] + 10.0);
    start_clock(R, 1'b0);
    acks = 0;
    for (int m = 0; m < 40 && (acks == 0 || m < 12); m++) begin
      @(negedge rclk);
      if (reg_ack) begin
        if (acks == 0) begin
          e = reg_err;
          reg_req = 1'b0;
        end
        acks++;
      end
    end
    reg_end();
    if (acks != 1) begin
      fail($sformatf("write of 0x%02h with pclk_rst_n and RCLK stopped saw reg_ack high in %0d cycles", a, acks));
    end else if (!e) begin
      fail($sformatf("write of 0x%02h met pclk_rst_n in the handshake and ended without reg_err", a));
    end
    reg_expect(a, shadow[a], 16'hffff, $sformatf("entry 0x%02h after a write withdrawn by pclk_rst_n", a));
    $display("write withdrawn by pclk_rst_n at %0.1f ns, %s answered access before it", t0,
             pick(answered_first, "one", "no"));
  endtask

  // resets asserted in every cycle of a PCLK register access
  task automatic run_reset_handshake();
    string outcome;
    string effect;
    logic [15:0] q;
    logic [15:0] old;
    logic [15:0] value;
    bit e;
    int length;
    real t0;
    real offset;
    int n;
    start_run("small", 1000000.0);
    oclk_phase = pclk_period * 0.71;
    init_run(1'b1);

    reg_access(1'b0, A_GAIN_BACK, 16'h0000, q, e, 100);
    length = reg_cycles;
    $display("undisturbed PCLK register read takes %0d RCLK cycles", length);

    // pclk_rst_n at every PCLK cycle of the access, in steps a little longer than PCLK
    n = 0;
    offset = 0.0;
    while (offset < (length + 1) * rclk_period) begin
      old = shadow[A_GAIN_BACK];
      reg_get_lock();
      @(negedge rclk);
      t0 = $realtime;
      fork
        reset_at(4'b0001, t0 + rclk_period / 2.0 + offset, t0 + rclk_period / 2.0 + offset + 160.0);
      join_none
      reg_begin(1'b0, A_GAIN_BACK, 16'h0000);
      reg_wait(q, e, 400);
      reg_end();
      if (!e && q != old) fail($sformatf("read under pclk_rst_n at +%0.1f ns returned 0x%04h, neither reg_err nor the value 0x%04h", offset, q, old));
      wait (domain_up_time[P] > t0);
      wait_until(unsure_to[P] + 10.0);
      reg_expect(A_GAIN_BACK, 16'd64, 16'hffff, "GAIN_BACK after pclk_rst_n");
      offset += pclk_period * 1.37;
      n++;
    end

    // rclk_rst_n in every RCLK cycle of a write; the request stays up and
    // is served after the release
    for (int c = 0; c <= length; c++) begin
      value = 16'(8'h20 + c);
      reg_get_lock();
      @(negedge rclk);
      t0 = $realtime;
      fork
        reset_at(4'b1000, t0 + c * rclk_period + rclk_period * 0.37, t0 + c * rclk_period + rclk_period * 0.37 + 160.0);
      join_none
      reg_begin(1'b1, A_BACK_TABLE + 8'd5, value);
      reg_wait(q, e, 400);
      reg_end();
      wait (domain_up_time[R] > t0);
      wait_rclk_settled();

      // served again after the release, the write may meet the handshake
      // still in reset and fail, while the attempt cut by the reset may have landed
      reg_read_ok(A_BACK_TABLE + 8'd5, q);
      if (!e && q != value) begin
        fail($sformatf("write held across rclk_rst_n in cycle %0d was acknowledged, but the entry reads 0x%04h", c, q));
      end else if (e && q != value && q != shadow[A_BACK_TABLE + 5]) begin
        fail($sformatf("write held across rclk_rst_n in cycle %0d: entry reads 0x%04h, neither old nor new value", c, q));
      end
      outcome = pick(e, "reg_err", "acknowledged");
      effect = pick(q == value, "written", "unchanged");
      $display("write held across rclk_rst_n in cycle %0d: %s, entry %s", c, outcome, effect);
      shadow[A_BACK_TABLE + 5] = q;
      n++;
    end

    // all together, and MCLK and OCLK alone, which must not disturb the access
    for (int c = 0; c < 3; c++) begin
      reg_get_lock();
      @(negedge rclk);
      t0 = $realtime;
      fork
        reset_at(ALL_RESETS, t0 + (c * length / 2) * rclk_period + 13.0, t0 + (c * length / 2) * rclk_period + 173.0);
      join_none
      reg_begin(1'b0, A_GAIN_BACK, 16'h0000);
      reg_wait(q, e, 400);
      reg_end();
      if (!e && q != shadow[A_GAIN_BACK] && q != 16'd64) fail($sformatf("read under all resets returned 0x%04h", q));
      wait (domain_up_time[R] > t0);
      wait_rclk_settled();
      wait_until(unsure_to[P] + 10.0);
      reg_expect(A_GAIN_BACK, 16'd64, 16'hffff, "GAIN_BACK after all resets");
      n++;
    end
    if ($realtime < unsure_to[P]) wait_until(unsure_to[P] + 10.0);
    for (int d = M; d <= O; d++) begin
      reg_get_lock();
      @(negedge rclk);
      t0 = $realtime;
      fork
        reset_at(d == M ? 4'b0010 : 4'b0100, t0 + 2.0 * rclk_period + 5.0, t0 + 2.0 * rclk_period + 165.0);
      join_none
      reg_begin(1'b0, A_GAIN_BACK, 16'h0000);
      reg_wait(q, e, 400);
      reg_end();
      if (e || q != shadow[A_GAIN_BACK]) fail($sformatf("read across a %s reset returned 0x%04h, err %0d", pick(d == M, "MCLK", "OCLK"), q, e));
      wait (domain_up_time[d] > t0);
      n++;
    end
    $display("%0d resets placed across register accesses", n);

    send_frame(0);
    send_frame(1);
    drain(2000.0);

    // both toggle parities meet the withdrawal
    withdrawn_write(1'b0);
    withdrawn_write(1'b1);
    finish_run();
  endtask

  task automatic run_clock_stops();
    logic [15:0] q;
    logic [15:0] old_e;
    logic [15:0] old_f;
    bit e;
    bit pending_err;
    start_run("small", 400000.0);
    oclk_phase = pclk_period * 0.29;
    hblank = 16;
    init_run(1'b1);
    send_frame(0);
    send_frame(1);

    // pclk stop with a window-held write pending. After an even number of
    // handshakes the request toggle stays high if only one end resets.
    if (handshake_count % 2 == 1) reg_write_ok(A_BACK_TABLE + 8'd9, shadow[A_BACK_TABLE + 9]);
    old_e = shadow[A_BACK_TABLE + 3];
    old_f = shadow[A_FRONT_TABLE + 4];
    fork
      begin
        send_frame(2);
        send_frame(3);
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 1 && source_x == 1);
        fork
          begin
            logic [15:0] q2;
            bit e2;
            reg_access(1'b1, A_BACK_TABLE + 8'd3, old_e ^ 16'h005a, q2, e2, 2000);
            pending_err = e2;
          end
        join_none
        wait (source_line == 2 && source_x == 3);
        #(pclk_period * ($urandom_range(900, 100) / 1000.0));
        stop_clock(P, 1'b1);
        wait (reg_lock == 1'b0);
        if (!pending_err) fail("a write held for the window and pending at a PCLK loss did not end with reg_err");
        #(60.0 * oclk_period);
        reg_read_ok(A_STATUS, q);
        if (q[0] != 1'b1 || q[8] != 1'b0) fail($sformatf("STATUS during a PCLK stop is 0x%04h, expected PCLK_LOST set and PCLK_READY clear", q));
        reg_expect_err(1'b1, A_FRONT_TABLE + 8'd4, old_f ^ 16'h00a5, 12, "table write while PCLK is lost");
        reg_expect_err(1'b0, A_PSTATUS, 16'h0000, 12, "PSTATUS read while PCLK is lost");
        #(1500.0);
        start_clock(P, 1'b1);
      end
    join
    wait_until(unsure_to[P] + 10.0);
    reg_expect(A_BACK_TABLE + 8'd3, old_e, 16'hffff, "table entry whose write was pending at the PCLK loss");
    reg_expect(A_FRONT_TABLE + 8'd4, old_f, 16'hffff, "table entry written while PCLK was lost");
    for (int a = 8'h10; a < 8'h80; a++) begin
      if (is_config(8'(a)) && shadow[a] != reg_default(8'(a))) begin
        reg_expect(8'(a), shadow[a], 16'hffff, "configuration kept through a PCLK loss");
      end
    end
    reg_write_ok(A_STATUS, 16'h0001);
    reg_expect(A_STATUS, 16'h0100, 16'h0101, "STATUS after clearing PCLK_LOST");
    send_frame(4);

    // a line beyond FRAME_ROWS sets LINE_ERR, which the datapath reset of the
    // next loss clears while PCLK is still stopped
    extra_line();
    reg_expect(A_STATUS, 16'h0400, 16'h0400, "STATUS.PCLK_ERROR after a line beyond FRAME_ROWS");

    // pclk stop after an odd number of handshakes
    if (handshake_count % 2 == 0) reg_write_ok(A_BACK_TABLE + 8'd9, shadow[A_BACK_TABLE + 9]);
    fork
      begin
        send_frame(5);
        send_frame(6);
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 2 && source_x == 5);
        #(pclk_period * ($urandom_range(900, 100) / 1000.0));
        stop_clock(P, 1'b1);
        #(60.0 * oclk_period);
        reg_expect(A_STATUS, 16'h0001, 16'h0501, "STATUS during a PCLK loss that followed LINE_ERR (PCLK_ERROR must be clear)");
        reg_expect_err(1'b1, A_FRONT_TABLE + 8'd4, old_f ^ 16'h003c, 12, "table write while PCLK is lost");
        #(800.0);
        start_clock(P, 1'b1);
      end
    join
    wait_until(unsure_to[P] + 10.0);
    reg_expect(A_FRONT_TABLE + 8'd4, old_f, 16'hffff, "table entry after a PCLK loss that followed an odd number of writes");
    expect_pstatus_clean("PSTATUS after a PCLK loss that followed LINE_ERR");
    send_frame(7);

    // mclk stop inside a frame
    fork
      begin
        send_frame(0);
        send_frame(1);
        send_frame(2);
      end
      begin
        wait (source_slot == n_slots - 1 && source_line == 1 && source_x == 4);
        #(pclk_period * ($urandom_range(900, 100) / 1000.0));
        stop_clock(M, 1'b1);
        #(60.0 * oclk_period);
        reg_read_ok(A_STATUS, q);
        if (q[1] != 1'b1 || q[9] != 1'b0) fail($sformatf("STATUS during an MCLK stop is 0x%04h, expected MCLK_LOST set and MCLK_READY clear", q));
        #(700.0);
        start_clock(M, 1'b1);
      end
    join
    send_frame(3);
    send_frame(4);

    // rclk stop during a PCLK register read
    fork
      begin
        send_frame(5);
        send_frame(6);
      end
      begin
        logic [15:0] q2;
        bit e2;
        wait (source_slot == n_slots - 1 && source_line == 0);
        fork
          reg_access(1'b0, A_BACK_TABLE + 8'd6, 16'h0000, q2, e2, 400);
        join_none
        wait (reg_req == 1'b1);
        #(rclk_period * ($urandom_range(1500, 100) / 1000.0));
        stop_clock(R, 1'b0);
        #(2500.0);
        start_clock(R, 1'b0);
        wait (reg_lock == 1'b0);
        if (e2 || q2 != shadow[A_BACK_TABLE + 6]) fail($sformatf("read across an RCLK stop returned 0x%04h, err %0d", q2, e2));
      end
    join
    send_frame(7);
    drain(2000.0);
    reg_read_ok(A_STATUS, q);
    if (q[4:3] != 2'b11 || q[1:0] != 2'b11) fail($sformatf("STATUS at the end is 0x%04h, expected both LOST and both RESTARTED bits set", q));

    // MCLK released while RCLK is stopped. The restart bit sets at the third RCLK edge after the return,
    // and a write 1 to clear lands at edge 2, 3 or 4, so only the write at edge 4 clears it.
    reg_write_ok(A_STATUS, 16'h001b);
    reg_write_ok(A_IRQ_ENABLE, 16'h0020);
    irq_enable = 16'h0020;
    for (int k = 2; k <= 4; k++) begin
      stop_clock(M, 1'b1);
      #(60.0 * oclk_period);
      reg_expect(A_STATUS, 16'h0002, 16'h001b, "STATUS after an MCLK loss");
      reg_write_ok(A_STATUS, 16'h0002);
      reg_get_lock();
      @(negedge rclk);
      stop_clock(R, 1'b0);
      #(500.0);
      start_clock(M, 1'b1);
      #(300.0 * mclk_period);
      start_clock(R, 1'b0);
      repeat (k - 1) @(posedge rclk);
      @(negedge rclk);
      reg_begin(1'b1, A_STATUS, 16'h0010);
      reg_wait(q, e, 20);
      reg_end();
      if (e) fail("write 1 to clear MCLK_RESTARTED ended with reg_err");
      reg_expect(A_STATUS, k <= 3 ? 16'h0010 : 16'h0000, 16'h001b,
                 $sformatf("STATUS after an MCLK release with RCLK stopped and a clear at RCLK edge %0d", k));
      repeat (2) @(negedge rclk);
      if (reg_irq != (k <= 3)) fail($sformatf("reg_irq is %0d with MCLK_RESTARTED %s and enabled", reg_irq, pick(k <= 3, "set", "clear")));
      reg_write_ok(A_STATUS, 16'h0010);
      repeat (2) @(negedge rclk);
      if (reg_irq) fail("reg_irq still high after MCLK_RESTARTED was cleared");
    end
    finish_run();
  endtask

  // The read stream queued for the next frame is lost to an MCLK reset in the
  // flush line, and the first frame after the release gets no stream. The
  // stream after it is offered from that frame's flush line on, before its
  // last solved-row marker, and must be used whole.
  task automatic early_stream();
    int first;
    int taken;
    int lost_taken;
    real t_reset;
    rd_script_start();
    first = n_slots;
    t_reset = 1.0e18;
    fork
      begin
        send_frame(0);
        send_frame(1);
        wait (domain_up_time[M] > t_reset);
        wait_until(unsure_to[M] + 10.0);
        send_frame(2);
        send_frame(3);
        send_frame(4);
      end
      begin
        wait (n_slots == first + 1);
        rd_offer(0, 0, frame_rows[0] * frame_groups[0], taken);
        wait (n_slots == first + 2);
        rd_offer(1, 0, frame_rows[1] * frame_groups[1], taken);
        rd_offer(2, 0, frame_rows[2] * frame_groups[2], lost_taken);
        wait (source_slot == first + 2 && source_line == frame_rows[2] - 1);
        wait_until(slot_last_line[first + 2] + (line_pixels + hblank) * pclk_period);
        rd_offer(3, 0, frame_rows[3] * frame_groups[3], taken);
        wait (n_slots == first + 5);
        rd_offer(4, 0, frame_rows[4] * frame_groups[4], taken);
      end
      begin
        wait (source_slot == first + 1 && source_line == frame_rows[1] - 1);
        wait_until(slot_last_line[first + 1] + (line_pixels + hblank + 4) * pclk_period);
        t_reset = $realtime;
        assert_resets(4'b0010);
        #(160.0);
        release_resets(4'b0010);
      end
    join
    drain(2000.0);
    $display("%0d read words of the stream queued ahead were taken before the MCLK reset", lost_taken);
    if (!slot_wb[first + 2] || slot_fetched[first + 2] || !slot_fetched[first + 3]) begin
      fail("bench: the frames around the lost read stream were not classified as planned");
    end
  endtask

  // A memory one frame ahead stops the streams of frames 2, 4 and 6 after the
  // first word of row 3. Frame 2's restarts in input line 1, behind that word,
  // and must still serve frame 2's row 3. Frame 4's restarts at the second MCLK
  // edge after its last input line begins, 8 PCLK cycles after the line start,
  // and must serve frame 4, whose longer lines give row 3 time to fill. Frame
  // 7's rd_first cuts frame 6's stream at the fourth edge and must serve frame 7.
  task automatic restarted_stream();
    int first;
    int words;
    int taken;
    bit offered;
    real line_start [4];
    real last_line_seen [2] = '{0.0, 0.0};
    real restart_time [3];
    int  restart_v [3] = '{2, 4, 7};
    rd_script_start();
    first = n_slots;
    words = frame_rows[0] * frame_groups[0];
    offered = 1'b0;
    fork
      begin
        for (int v = 0; v < 8; v++) begin
          hblank = (v == 4) ? 48 : 16;
          hblank_spread = (v == 4) ? 0 : 7;
          send_frame(v);
        end
        drain(2000.0);
        if (!offered) begin
          fail($sformatf("the read stream still waits at rd_ after frame 7, %0d read words taken", rd_taken));
          rd_abort = 1'b1;
        end
      end
      begin
        for (int r = 0; r < 4; r++) begin
          wait (source_slot == first + 2 && source_line == r);
          line_start[r] = $realtime + pclk_period / 2.0;
        end
        for (int k = 1; k < 3; k++) begin
          wait (source_slot == first + 2 * k + 2 && source_line == frame_rows[0] - 1);
          last_line_seen[k - 1] = $realtime + 8.5 * pclk_period;
        end
      end
      begin
        wait (n_slots == first + 1);
        rd_offer(0, 0, words, taken);
        rd_offer(1, 0, words, taken);
        rd_offer(2, 0, 3 * frame_groups[2] + 1, taken);
        rd_offer(2, 0, 1, taken);
        restart_time[0] = $realtime - mclk_period / 2.0;
        rd_offer(2, 1, words - 1, taken);
        rd_offer(3, 0, words, taken);
        rd_offer(4, 0, 3 * frame_groups[4] + 1, taken);
        for (int k = 1; k < 3; k++) begin
          wait (last_line_seen[k - 1] > 0.0 || rd_abort);
          wait_until(last_line_seen[k - 1] + 0.01);
          for (int e = 1; e < 2 * k; e++) @(posedge mclk);
          rd_offer(restart_v[k], 0, 1, taken);
          restart_time[k] = $realtime - mclk_period / 2.0;
          rd_offer(restart_v[k], 1, words - 1, taken);
          if (k == 1) begin
            rd_offer(5, 0, words, taken);
            rd_offer(6, 0, 3 * frame_groups[6] + 1, taken);
          end
        end
        offered = 1'b1;
      end
      begin
        wait (n_slots == first + 7);
        slot_late_row[first + 6] = frame_rows[6] - 1;
      end
      begin
        wait (n_slots == first + 4);
        reg_expect(A_PSTATUS, 16'h0000, 16'h0001, "PSTATUS after frame 2, whose stream restarted in input line 1");
        wait (n_slots == first + 6);
        reg_expect(A_PSTATUS, 16'h0000, 16'h0001, "PSTATUS after frame 4, whose stream restarted just before its last input line");
      end
    join
    rd_abort = 1'b0;
    hblank = 16;
    hblank_spread = 0;
    $display("frame 2's stream restarted at %0.1f ns, its input lines 1 and 2 start at %0.1f and %0.1f ns",
             restart_time[0], line_start[1], line_start[2]);
    if (restart_time[0] < line_start[1] || restart_time[0] > line_start[2]) begin
      fail("bench: the restart of frame 2's stream was not transferred during its input line 1");
    end
    for (int k = 1; k < 3; k++) begin
      $display("frame %0d's rd_first restarts the stream at MCLK edge %0d after frame %0d's last input line began",
               restart_v[k], int'($ceil((restart_time[k] - last_line_seen[k - 1]) / mclk_period)), 2 * k + 2);
      if (restart_time[k] - last_line_seen[k - 1] < (2 * k - 1) * mclk_period || restart_time[k] - last_line_seen[k - 1] > (2 * k) * mclk_period) begin
        fail($sformatf("bench: frame %0d's rd_first was not transferred at MCLK edge %0d after the last input line began", restart_v[k], 2 * k));
      end
    end
    reg_expect(A_PSTATUS, 16'h0001, 16'h000f, "PSTATUS after frame 6, whose stream restarted in its last input line with frame 7's");
    reg_write_ok(A_PSTATUS, 16'h000f);
  endtask

  // Frames of 2 groups and 4 rows, with 48 idle cycles after each line. The
  // memory sends frame 1 and then frame 2 ahead up to the first word of row 2,
  // and restarts with frame 1's rd_first in frame 1's input line 2. The restart
  // goes to frame 1, but waits behind frame 2's rows until frame 1 has passed,
  // so it must be discarded whole and frame 2 must be served by its own stream.
  task automatic late_restart();
    int first;
    int base;
    int taken;
    real line_start [4];
    real restart_time;
    bit  offered;
    base = nframes;
    for (int k = 0; k < 4; k++) begin
      void'(append_uniform_frame(2, 4, 200 + 150 * k, 700 - 120 * k, 300 + 90 * k, 1'b0));
    end
    use_uniform_config(2, 4);
    rd_script_start();
    hblank = 48;
    first = n_slots;
    offered = 1'b0;
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          send_frame(base + k);
        end
        drain(2000.0);
        if (!offered) begin
          fail($sformatf("the read stream still waits at rd_ after the last frame, %0d read words taken", rd_taken));
          rd_abort = 1'b1;
        end
      end
      begin
        for (int r = 2; r < 4; r++) begin
          wait (source_slot == first + 1 && source_line == r);
          line_start[r] = $realtime + pclk_period / 2.0;
        end
      end
      begin
        wait (n_slots == first + 1);
        rd_offer(base, 0, 8, taken);
        rd_offer(base + 1, 0, 8, taken);
        rd_offer(base + 2, 0, 5, taken);
        rd_offer(base + 1, 0, 1, taken);
        restart_time = $realtime - mclk_period / 2.0;
        rd_offer(base + 1, 1, 7, taken);
        rd_offer(base + 2, 0, 8, taken);
        rd_offer(base + 3, 0, 8, taken);
        offered = 1'b1;
      end
    join
    rd_abort = 1'b0;
    hblank = 16;
    $display("frame 1's stream restarted at %0.1f ns, its input lines 2 and 3 start at %0.1f and %0.1f ns",
             restart_time, line_start[2], line_start[3]);
    if (restart_time < line_start[2] || restart_time > line_start[3]) begin
      fail("bench: the restart of frame 1's stream was not transferred during its input line 2");
    end
    expect_pstatus_clean("PSTATUS after a restart that waited past its frame");
  endtask

  // an MCLK outage that spans a frame start
  task automatic run_mclk_outage();
    logic [15:0] q;
    real t_restart;
    int outage_slot;
    int probe_slot;
    int resumed_slot;
    start_run("small", 300000.0);
    oclk_phase = pclk_period * 0.61;
    hblank = 16;
    init_run(1'b1);
    send_frame(0);
    send_frame(1);
    fork
      send_frame(2);
      begin
        wait (source_slot == n_slots - 1 && source_line == 1 && source_x == 6);
        #(pclk_period * 0.3);
        stop_clock(M, 1'b1);
      end
    join

    // frame that starts with MCLK stopped
    fork
      send_frame(3);
      begin
        wait (source_slot == n_slots - 1 && source_line == 1);
        outage_slot = n_slots - 1;
        reg_expect(A_STATUS, 16'h0002, 16'h0202, "STATUS during the MCLK outage");
        reg_expect(A_PSTATUS, 16'h0000, 16'h0600, "PSTATUS live bits during the outage");
        wait (source_line == 3);
        t_restart = $realtime;
        start_clock(M, 1'b1);
      end
    join

    // frames in the release count and after it
    for (int v = 4; v < nframes; v++) begin
      fork
        send_frame(v);
        begin
          wait (source_slot == n_slots - 1 && source_line == 1);
          probe_slot = n_slots - 1;
          reg_expect(A_PSTATUS, {5'd0, slot_fetched[probe_slot], slot_wb[probe_slot], 9'd0}, 16'h0600,
                     $sformatf("PSTATUS live bits in slot %0d (writeback on, fetched state in use)", probe_slot));
        end
      join
    end
    drain(2000.0);

    resumed_slot = -1;
    for (int k = outage_slot + 1; k < n_slots; k++) begin
      if (slot_wb[k] && resumed_slot < 0) resumed_slot = k;
    end
    if (slot_wb[outage_slot] || !(slot_start[outage_slot + 1] > t_restart && slot_start[outage_slot + 1] < unsure_from[M]) || slot_wb[outage_slot + 1]
        || resumed_slot < 0 || resumed_slot + 1 >= n_slots || slot_fetched[resumed_slot] || !slot_fetched[resumed_slot + 1]) begin
      fail("bench: the outage frames were not classified as planned");
      for (int k = 0; k < n_slots; k++) begin
        $display("  slot %0d start %0.1f ns taken %0d writeback %0d fetched %0d", k, slot_start[k], slot_taken[k], slot_wb[k], slot_fetched[k]);
      end
      $display("  MCLK restarted at %0.1f ns, release window %0.1f to %0.1f ns", t_restart, unsure_from[M], unsure_to[M]);
    end
    reg_write_ok(A_STATUS, 16'h0002);
    reg_expect(A_STATUS, 16'h0200, 16'h0202, "STATUS after clearing MCLK_LOST");
    early_stream();
    restarted_stream();
    late_restart();
    finish_run();
  endtask

  // Frames of 2 groups and 3 rows with 16 to 23 idle cycles after each line. mclk_rst_n is held for 160 ns
  // and frame A starts 10 to 68 ns before the MCLK domain leaves reset, one PCLK period further at each
  // step, so that at some step its start reaches the read port at the first MCLK edge after the port's
  // release. The memory offers the rd_first of the frame whose input lines arrive and restarts with
  // it as soon as rd_ready rises, then sends the next frame's stream from that frame's flush line on and
  // the one after it at once. Frame A+1, the first written back, must be settled and frame A+2 fetched
  // from its own stream, with PSTATUS clear. Each step runs four times, three frames apart, so that the
  // fetch's frame count modulo 4 takes every value at every step.
  task automatic release_stream();
    int base;
    int words;
    int first;
    int restart_slot;
    int taken;
    int s_now;
    real t_domain;
    real offset;
    base = nframes;
    for (int k = 0; k < 3; k++) begin
      void'(append_uniform_frame(2, 3, 260 + 170 * k, 640 - 150 * k, 330 + 110 * k, 1'b0));
    end
    use_uniform_config(2, 3);
    words = 6;
    hblank = 16;
    hblank_spread = 7;
    rd_script_start();
    ensure_config(base);
    for (int step = 0; step < 32; step++) begin
      offset = 10.0 + (step / 4) * pclk_period;
      assert_resets(4'b0010);
      #(160.0);
      release_resets(4'b0010);
      t_domain = domain_up_time[M] + 260.0 * mclk_period;
      first = n_slots;
      restart_slot = -1;
      start_before_release = 1'b1;
      fork
        begin
          wait_until(t_domain - offset - 1.5 * pclk_period);
          send_frame(base);
          start_before_release = 1'b0;
          send_frame(base + 1);
          send_frame(base + 2);
          while (!slot_drv_done[first + 2] && $realtime < slot_start[first + 2] + 10000.0) #(100.0);
          drain(200.0);
          rd_abort = 1'b1;
        end
        begin
          @(negedge mclk);
          while (restart_slot < 0 && !rd_abort) begin
            s_now = (n_slots > first) ? source_slot : first;
            rd_valid = 1'b1;
            rd_first = 1'b1;
            rd_data = rd_mem[frame_word_base[base + s_now - first]];
            if (rd_ready) begin
              restart_slot = s_now;
              rd_taken++;
            end else begin
              @(negedge mclk);
            end
          end
          if (restart_slot >= 0) begin
            rd_offer(slot_v[restart_slot], 1, words - 1, taken);
            wait ((source_slot == restart_slot && source_line == -1) || rd_abort);
            for (int v = slot_v[restart_slot] + 1; v < base + 3 && !rd_abort; v++) begin
              rd_offer(v, 0, words, taken);
            end
          end
          rd_valid = 1'b0;
          rd_first = 1'b0;
        end
      join
      rd_abort = 1'b0;
      $display("MCLK domain released %0.1f ns after frame A (slot %0d) started, the stream restarted in slot %0d",
               t_domain - slot_start[first], first, restart_slot);
      if (slot_wb[first] || !slot_wb[first + 1] || slot_fetched[first + 1] || !slot_fetched[first + 2]) begin
        fail("bench: the frames around the MCLK release were not classified as planned");
      end
      if (restart_slot != first && restart_slot != first + 1) begin
        fail($sformatf("rd_ready did not rise in frame A or A+1 after the MCLK release (step %0d)", step));
      end
      reg_expect(A_PSTATUS, 16'h0000, 16'h000f,
                 $sformatf("PSTATUS after frame A+2, with the MCLK domain released %0.1f ns after frame A started", t_domain - slot_start[first]));
      reg_write_ok(A_PSTATUS, 16'h000f);
    end
    hblank = 16;
    hblank_spread = 0;
  endtask

  task automatic run_long_reset();
    logic [15:0] q;
    start_run("small", 600000.0);
    oclk_phase = pclk_period * 0.17;
    init_run(1'b1);
    reg_write_ok(A_IRQ_ENABLE, 16'h0037);
    irq_enable = 16'h0037;
    irq_must_stay_low = 1'b1;
    reg_expect(A_IRQ_ENABLE, 16'h0037, 16'hffff, "IRQ_ENABLE with the restart enables");
    send_frame(0);

    assert_resets(4'b0001);
    for (int k = 0; k < 6; k++) begin
      #(3000.0);
      reg_read_ok(A_STATUS, q);
      if (q[0] || q[8]) fail($sformatf("STATUS is 0x%04h %0d us into a long pclk_rst_n", q, 3 * (k + 1)));
    end
    reg_expect_err(1'b0, A_GAIN_BACK, 16'h0000, 12, "PCLK read during a long pclk_rst_n");
    release_resets(4'b0001);

    assert_resets(4'b0010);
    for (int k = 0; k < 3; k++) begin
      #(3000.0);
      reg_read_ok(A_STATUS, q);
      if (q[1] || q[9]) fail($sformatf("STATUS is 0x%04h %0d us into a long mclk_rst_n", q, 3 * (k + 1)));
    end
    release_resets(4'b0010);

    send_frame(1);
    send_frame(2);
    send_frame(3);
    drain(2000.0);
    reg_read_ok(A_STATUS, q);
    if (q[4:0] != 5'b00000 || q[9:8] != 2'b11) fail($sformatf("STATUS after the long resets is 0x%04h", q));
    release_stream();
    finish_run();
  endtask

  task automatic run_registers();
    logic [15:0] q;
    logic [15:0] q2;
    bit e;
    bit e2;
    int n;
    logic [7:0] unmapped [10] = '{8'h04, 8'h0f, 8'h18, 8'h1f, 8'h21, 8'h3f, 8'h80, 8'h90, 8'hc5, 8'hff};
    start_run("small", 300000.0);
    oclk_phase = pclk_period * 0.83;
    init_run(1'b0);

    // reset values
    reg_expect(A_STATUS, 16'h0300, 16'hffff, "STATUS default");
    reg_expect(A_IRQ_ENABLE, 16'h0000, 16'hffff, "IRQ_ENABLE default");
    reg_expect(A_TIMEOUT, 16'd8192, 16'hffff, "TIMEOUT default");
    for (int a = 8'h10; a <= 8'h17; a++) begin
      reg_expect(8'(a), reg_default(8'(a)), 16'hffff, "PCLK register default");
    end
    reg_expect(A_PSTATUS, 16'h0100, 16'h010f, "PSTATUS default, window open before the first frame");
    for (int a = 8'h40; a < 8'h80; a++) begin
      reg_expect(8'(a), 16'd128, 16'hffff, "table entry default");
    end
    if (reg_irq) fail("reg_irq high after reset");

    // unused bits
    reg_write_ok(A_IRQ_ENABLE, 16'hffd5);
    reg_expect(A_IRQ_ENABLE, 16'h0015, 16'hffff, "IRQ_ENABLE unused bits");
    reg_write_ok(A_IRQ_ENABLE, 16'h0000);
    reg_write_ok(A_TIMEOUT, 16'h1234);
    reg_expect(A_TIMEOUT, 16'h1234, 16'hffff, "TIMEOUT write");
    reg_write_ok(A_FRAME_ROWS, 16'hf006);
    reg_expect(A_FRAME_ROWS, 16'h0006, 16'hffff, "FRAME_ROWS unused bits");
    reg_write_ok(A_LINE_GROUPS, 16'h1f08);
    reg_expect(A_LINE_GROUPS, 16'h0008, 16'hffff, "LINE_GROUPS unused bits");
    reg_write_ok(A_BACK_MIN, 16'hfc05);
    reg_expect(A_BACK_MIN, 16'h0005, 16'hffff, "BACK_MIN unused bits");
    reg_write_ok(A_GAIN_FRONT, 16'hff41);
    reg_expect(A_GAIN_FRONT, 16'h0041, 16'hffff, "GAIN_FRONT unused bits");
    reg_write_ok(A_BACK_TABLE + 8'd5, 16'h01a5);
    reg_expect(A_BACK_TABLE + 8'd5, 16'h00a5, 16'hffff, "BACK_TABLE unused bits");
    reg_write_ok(A_FRONT_TABLE + 8'd31, 16'hff3c);
    reg_expect(A_FRONT_TABLE + 8'd31, 16'h003c, 16'hffff, "FRONT_TABLE unused bits");

    // unmapped addresses and the read-only ID
    for (int k = 0; k < 10; k++) begin
      reg_expect_err(1'b0, unmapped[k], 16'h0000, 12, $sformatf("read of unmapped 0x%02h", unmapped[k]));
      reg_expect_err(1'b1, unmapped[k], 16'hffff, 12, $sformatf("write of unmapped 0x%02h", unmapped[k]));
    end
    reg_expect_err(1'b1, A_ID, 16'h1234, 6, "write of ID");
    reg_expect(A_ID, ID_VALUE, 16'hffff, "ID after a write");
    reg_expect(A_IRQ_ENABLE, 16'h0000, 16'hffff, "IRQ_ENABLE after unmapped writes");
    reg_expect(A_TIMEOUT, 16'h1234, 16'hffff, "TIMEOUT after unmapped writes");
    reg_expect(A_FRAME_ROWS, 16'h0006, 16'hffff, "FRAME_ROWS after unmapped writes");
    reg_expect(A_BACK_TABLE + 8'd5, 16'h00a5, 16'hffff, "BACK_TABLE after unmapped writes");
    reg_expect(A_BACK_TABLE + 8'd63 - 8'd32, 16'd128, 16'hffff, "BACK_TABLE after unmapped writes");
    reg_expect(A_STATUS, 16'h0300, 16'h071f, "STATUS after unmapped writes");

    // back-to-back accesses, each starting in the cycle after the previous reg_ack
    reg_get_lock();
    @(negedge rclk);
    reg_begin(1'b0, A_ID, 16'h0000);
    reg_wait(q, e, 20);
    if (e || q != ID_VALUE) fail("back-to-back ID read");
    reg_begin(1'b0, A_FRAME_ROWS, 16'h0000);
    reg_wait(q, e, 100);
    if (e || q != 16'h0006) fail($sformatf("back-to-back FRAME_ROWS read returned 0x%04h", q));
    reg_begin(1'b1, A_GAIN_BACK, 16'h0033);
    reg_wait(q, e, 100);
    if (e) fail("back-to-back GAIN_BACK write");
    reg_begin(1'b0, A_GAIN_BACK, 16'h0000);
    reg_wait(q, e, 100);
    if (e || q != 16'h0033) fail($sformatf("back-to-back GAIN_BACK read returned 0x%04h", q));
    reg_begin(1'b0, A_TIMEOUT, 16'h0000);
    reg_wait(q, e, 20);
    if (e || q != 16'h1234) fail("back-to-back TIMEOUT read");
    reg_end();
    shadow[A_GAIN_BACK] = 16'h0033;
    reg_write_ok(A_TIMEOUT, 16'd8192);

    // access while PCLK is lost
    reg_write_ok(A_IRQ_ENABLE, 16'h0001);
    stop_clock(P, 1'b1);
    #(60.0 * oclk_period);
    reg_expect(A_STATUS, 16'h0001, 16'h011b, "STATUS while PCLK is lost (no restart before the release)");
    if (!reg_irq) fail("reg_irq low although PCLK_LOST is set and enabled");
    reg_expect_err(1'b0, A_FRAME_ROWS, 16'h0000, 12, "read of FRAME_ROWS while PCLK is lost");
    reg_expect_err(1'b0, A_PSTATUS, 16'h0000, 12, "read of PSTATUS while PCLK is lost");
    reg_expect_err(1'b1, A_BACK_TABLE, 16'h0011, 12, "table write while PCLK is lost");
    #(500.0);
    start_clock(P, 1'b1);
    wait_until(unsure_to[P] + 10.0);
    reg_expect(A_STATUS, 16'h0109, 16'h011b, "STATUS after PCLK returned (PCLK_LOST and PCLK_RESTARTED)");
    reg_expect(A_BACK_TABLE, 16'd128, 16'hffff, "table entry written while PCLK was lost");
    reg_expect(A_FRAME_ROWS, 16'h0006, 16'hffff, "FRAME_ROWS kept through a PCLK loss");
    reg_write_ok(A_STATUS, 16'h0001);
    reg_expect(A_STATUS, 16'h0108, 16'h011b, "STATUS after clearing PCLK_LOST");
    repeat (2) @(negedge rclk);
    if (reg_irq) fail("reg_irq still high after PCLK_LOST was cleared");

    // each restart bit raises reg_irq through its own enable only
    reg_write_ok(A_IRQ_ENABLE, 16'h0020);
    repeat (2) @(negedge rclk);
    if (reg_irq) fail("reg_irq high with PCLK_RESTARTED set and only the MCLK_RESTARTED enable");
    reg_write_ok(A_IRQ_ENABLE, 16'h0010);
    repeat (2) @(negedge rclk);
    if (!reg_irq) fail("reg_irq low although PCLK_RESTARTED is set and enabled");
    reg_write_ok(A_STATUS, 16'h0008);
    reg_expect(A_STATUS, 16'h0100, 16'h011b, "STATUS after clearing PCLK_RESTARTED");
    repeat (2) @(negedge rclk);
    if (reg_irq) fail("reg_irq still high after PCLK_RESTARTED was cleared");

    // two losses with one release: the clock returns and stops again within the release count
    stop_clock(P, 1'b1);
    #(60.0 * oclk_period);
    reg_expect(A_STATUS, 16'h0001, 16'h011b, "STATUS after the first of two losses");
    reg_write_ok(A_STATUS, 16'h0001);
    start_clock(P, 1'b1);
    #(60.0 * pclk_period);
    stop_clock(P, 1'b1);
    #(60.0 * oclk_period);
    reg_expect(A_STATUS, 16'h0001, 16'h011b, "STATUS after the second loss, before any release");
    #(400.0);
    start_clock(P, 1'b1);
    wait_until(unsure_to[P] + 10.0);
    reg_expect(A_STATUS, 16'h0109, 16'h011b, "STATUS after two losses and one release");
    reg_write_ok(A_STATUS, 16'h0009);
    #(300.0 * pclk_period);
    reg_expect(A_STATUS, 16'h0100, 16'h011b, "STATUS some time after the one release was cleared");
    reg_write_ok(A_IRQ_ENABLE, 16'h0000);

    // pclk stopped after oclk, so that no loss is seen and the access times out
    reg_write_ok(A_TIMEOUT, 16'd1);
    reg_write_ok(A_IRQ_ENABLE, 16'h0004);
    stop_clock(O, 1'b0);
    #(200.0);
    stop_clock(P, 1'b0);
    #(500.0);
    reg_access(1'b1, A_GAIN_BACK, 16'h0044, q, e, 400);
    if (!e) fail("write with PCLK and OCLK stopped did not end with reg_err");
    if (reg_cycles < 64 || reg_cycles > 76) fail($sformatf("timeout with TIMEOUT=1 took %0d RCLK cycles, expected 64", reg_cycles));
    reg_expect(A_STATUS, 16'h0104, 16'h0107, "STATUS after a timeout with PCLK and OCLK stopped (no loss seen)");
    if (!reg_irq) fail("reg_irq low although ACCESS_TIMEOUT is set and enabled");
    reg_expect_err(1'b1, A_GAIN_FRONT, 16'h0055, 12, "second PCLK write while the timed-out one is pending");
    start_clock(P, 1'b0);
    #(300.0);
    start_clock(O, 1'b0);
    #(500.0);
    n = 0;
    do begin
      reg_access(1'b0, A_GAIN_BACK, 16'h0000, q, e, 400);
      n++;
    end while (e && n < 20);
    if (e) fail("PCLK access still refused after PCLK returned");
    else if (q != 16'h0044) fail($sformatf("timed-out write did not land when PCLK returned: GAIN_BACK reads 0x%04h", q));
    shadow[A_GAIN_BACK] = 16'h0044;
    reg_expect(A_GAIN_FRONT, 16'h0041, 16'hffff, "GAIN_FRONT after a write refused while another was pending");
    reg_expect(A_STATUS, 16'h0004, 16'h0007, "STATUS: no loss reported with OCLK stopped");
    reg_write_ok(A_STATUS, 16'h0004);
    reg_expect(A_STATUS, 16'h0000, 16'h0007, "STATUS after clearing ACCESS_TIMEOUT");
    if (reg_irq) fail("reg_irq still high after ACCESS_TIMEOUT was cleared");

    // window-held write that times out and lands later
    ensure_config(0);
    reg_write_ok(A_TIMEOUT, 16'd0);
    stall_line = 1;
    stall_cycles = int'(5000.0 / pclk_period);
    fork
      send_frame(0);
      begin
        wait (source_slot == n_slots - 1 && source_line == 1 && source_x == line_pixels - 1);
        #(5.0 * pclk_period);
        reg_access(1'b1, A_GAIN_BACK, 16'h002a, q, e, 400);
        if (!e) fail("window-held write during a stalled frame did not time out");
        if (reg_cycles < 64 || reg_cycles > 76) fail($sformatf("timeout with TIMEOUT=0 took %0d RCLK cycles, expected 64", reg_cycles));
        reg_expect_err(1'b0, A_PSTATUS, 16'h0000, 12, "PSTATUS read while a timed-out write is pending");
        reg_expect(A_STATUS, 16'h0004, 16'h0007, "STATUS after the window-held timeout");
      end
    join
    drain(1000.0);
    n = 0;
    do begin
      reg_access(1'b0, A_GAIN_BACK, 16'h0000, q, e, 400);
      n++;
    end while (e && n < 20);
    if (e) fail("PCLK access still refused after the window opened");
    else if (q != 16'h002a) fail($sformatf("timed-out window-held write did not land: GAIN_BACK reads 0x%04h", q));
    shadow[A_GAIN_BACK] = 16'h002a;
    expect_pstatus_clean("PSTATUS after the register run");
    short_frames();
    finish_run();
  endtask

  initial begin : main
    string period_text;
    domains_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%s", period_text)) pclk_period = period_text.atoreal();
    if (pclk_period < 1.0 || pclk_period > 100.0) fatal($sformatf("period_ns %0.3f out of range", pclk_period));
    oclk_period = pclk_period;
    if (!$value$plusargs("seed=%d", seed)) seed = 7 + test_name.len() * 131;
    void'($urandom(seed));
    $display("run %s, pclk %0.3f ns, seed %0d", test_name, pclk_period, seed);
    case (test_name)
      "workload": run_workload();
      "frames": run_frames();
      "tables": run_tables();
      "geometry": run_geometry();
      "back_to_back": run_back_to_back();
      "pauses": run_pauses();
      "resets": run_resets();
      "reset_handshake": run_reset_handshake();
      "clock_stops": run_clock_stops();
      "mclk_outage": run_mclk_outage();
      "long_reset": run_long_reset();
      "registers": run_registers();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
