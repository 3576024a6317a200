`timescale 1ns/1ps

module odp_restart_tb;

  localparam realtime PCLK_PERIOD = 7.27;
  localparam realtime OCLK_PERIOD = 7.27;
  localparam realtime MCLK_PERIOD = 10.0;
  localparam realtime RCLK_PERIOD = 40.0;

  localparam int CYCLE_BUDGET = 50000;
  localparam int RESTART_CYCLES = 300;
  localparam int DETECTION_CYCLES = 64;
  localparam int PCLK_OVERHEAD = 28;
  localparam int MCLK_OVERHEAD = 12;
  localparam int RELEASE_EARLIEST = 255;
  localparam int RELEASE_LATEST = 300;
  localparam int READY_LATEST = 320;
  localparam int WORD_LATENCY = 60;
  localparam realtime LOSS_WINDOW = 60 * OCLK_PERIOD;
  localparam realtime OUTPUT_READY_DELAY = 100.0;

  localparam int MAX_PIXELS = 16384;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_STOPS = 64;
  localparam int MAX_ROWS = 64;
  localparam int MAX_REGISTERS = 256;
  localparam int MAX_MESSAGES = 40;

  localparam int PCLK_DOMAIN = 0;
  localparam int MCLK_DOMAIN = 1;
  localparam int RCLK_DOMAIN = 2;
  localparam int OCLK_DOMAIN = 3;

  localparam int PCLK_SHORT = 0;
  localparam int PCLK_LONG = 1;
  localparam int PCLK_LONG_OCLK = 2;
  localparam int MCLK_SHORT = 3;
  localparam int MCLK_LONG = 4;
  localparam int RCLK_STOP = 5;
  localparam int PCLK_LONG_RCLK = 6;
  localparam int MCLK_LONG_RCLK = 7;
  localparam int KINDS = 8;

  localparam bit [1:0] FETCHED = 2'b01;
  localparam bit [1:0] SETTLED = 2'b10;
  localparam bit [1:0] EITHER = 2'b11;

  localparam int NONE = 0;
  localparam int MAYBE = 1;
  localparam int ALWAYS = 2;

  logic        pclk;
  logic        oclk;
  logic        mclk;
  logic        rclk;
  logic        pclk_rst_n;
  logic        oclk_rst_n;
  logic        mclk_rst_n;
  logic        rclk_rst_n;
  logic        pix_valid;
  logic [29:0] pix_rgb;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic        drv_valid;
  logic        drv_ready;
  logic [39:0] drv_data;
  logic        drv_line_start;
  logic        drv_frame_start;
  logic        rd_valid;
  logic        rd_ready;
  logic [63:0] rd_data;
  logic        rd_first;
  logic        wr_valid;
  logic        wr_ready;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  logic [7:0]  scan_out;

  odp_slice dut (
    .pclk            (pclk),
    .oclk            (oclk),
    .mclk            (mclk),
    .rclk            (rclk),
    .scan_clk        (1'b0),
    .pclk_rst_n      (pclk_rst_n),
    .oclk_rst_n      (oclk_rst_n),
    .mclk_rst_n      (mclk_rst_n),
    .rclk_rst_n      (rclk_rst_n),
    .pix_valid       (pix_valid),
    .pix_rgb         (pix_rgb),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .drv_valid       (drv_valid),
    .drv_ready       (drv_ready),
    .drv_data        (drv_data),
    .drv_line_start  (drv_line_start),
    .drv_frame_start (drv_frame_start),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .reg_irq         (reg_irq),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // loss flags and reset releases inside the slice, found by name in the RTL or the netlist
  logic probe_pclk_raw_rst_n;
  logic probe_mclk_raw_rst_n;
  logic probe_pclk_stage_rst_n;
  logic probe_mclk_port_rst_n;
  logic probe_rclk_stage_rst_n;

  odp_restart_probes u_probes (
    .pclk_raw_rst_n   (probe_pclk_raw_rst_n),
    .mclk_raw_rst_n   (probe_mclk_raw_rst_n),
    .pclk_stage_rst_n (probe_pclk_stage_rst_n),
    .mclk_port_rst_n  (probe_mclk_port_rst_n),
    .rclk_stage_rst_n (probe_rclk_stage_rst_n)
  );

  // random numbers
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // errors
  int error_count;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= MAX_MESSAGES) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // clocks that stop with their level held and return at a random phase
  bit pclk_hold;
  bit oclk_hold;
  bit mclk_hold;
  bit rclk_hold;

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (pclk_hold) begin
        wait (!pclk_hold);
        #(PCLK_PERIOD / 2.0);
      end
      pclk = ~pclk;
    end
  end

  initial begin
    oclk = 1'b0;
    #2.9;
    forever begin
      #(OCLK_PERIOD / 2.0);
      if (oclk_hold) begin
        wait (!oclk_hold);
        #(OCLK_PERIOD / 2.0);
      end
      oclk = ~oclk;
    end
  end

  initial begin
    mclk = 1'b0;
    #0.4;
    forever begin
      #(MCLK_PERIOD / 2.0);
      if (mclk_hold) begin
        wait (!mclk_hold);
        #(MCLK_PERIOD / 2.0);
      end
      mclk = ~mclk;
    end
  end

  initial begin
    rclk = 1'b0;
    #6.6;
    forever begin
      #(RCLK_PERIOD / 2.0);
      if (rclk_hold) begin
        wait (!rclk_hold);
        #(RCLK_PERIOD / 2.0);
      end
      rclk = ~rclk;
    end
  end

  // vectors
  string       case_dir;
  int          seed;
  int          groups;
  int          rows;
  int          case_frames;
  int          width;
  int          line_period;
  int          frame_pixels;
  int          frame_words;
  int          span;
  logic [15:0] geometry [0:2];
  logic [23:0] register_list [0:MAX_REGISTERS-1];
  logic [29:0] pixels [0:MAX_PIXELS-1];
  logic [63:0] read_words [0:MAX_WORDS-1];
  logic [39:0] drive_fetched [0:MAX_PIXELS-1];
  logic [39:0] drive_settled [0:MAX_PIXELS-1];
  logic [63:0] write_fetched [0:MAX_WORDS-1];
  logic [63:0] write_settled [0:MAX_WORDS-1];

  int          poll_count;
  logic [7:0]  poll_address [0:MAX_REGISTERS-1];
  logic [15:0] poll_value [0:MAX_REGISTERS-1];

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    if (address == 8'h10) begin
      return 16'h0fff;
    end
    if (address >= 8'h12 && address <= 8'h15) begin
      return 16'h03ff;
    end
    return 16'h00ff;
  endfunction

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      8'h10: return 16'd2160;
      8'h11: return 16'd240;
      8'h13: return 16'd1023;
      8'h15: return 16'd1023;
      8'h16: return 16'd64;
      8'h17: return 16'd64;
      default: return address >= 8'h40 ? 16'd128 : 16'd0;
    endcase
  endfunction

  // stop records
  int      stop_count;
  int      stop_domain [0:MAX_STOPS-1];
  bit      stop_long [0:MAX_STOPS-1];
  bit      stop_oclk [0:MAX_STOPS-1];
  bit      stop_held_rclk [0:MAX_STOPS-1];
  int      stop_cycles [0:MAX_STOPS-1];
  realtime stop_time [0:MAX_STOPS-1];
  realtime stop_return [0:MAX_STOPS-1];
  int      stop_edge [0:MAX_STOPS-1];
  int      stop_first_edge [0:MAX_STOPS-1];
  bit      restart_done [0:MAX_STOPS-1];
  realtime restart_time [0:MAX_STOPS-1];
  int      restart_edge [0:MAX_STOPS-1];
  realtime oclk_stop_time [0:MAX_STOPS-1];
  realtime oclk_return_time [0:MAX_STOPS-1];
  bit      loss_seen [0:MAX_STOPS-1];
  bit      loss_flagged [0:MAX_STOPS-1];
  int      detection_cycles [0:MAX_STOPS-1];
  bit      release_seen [0:MAX_STOPS-1];
  int      release_cycles [0:MAX_STOPS-1];
  realtime release_time [0:MAX_STOPS-1];

  // pixel source, paused with its clock
  realtime pclk_edges [$];
  int      frames_started;
  int      frame_edge [0:MAX_FRAMES-1];
  int      frame_image [0:MAX_FRAMES-1];
  int      frame_position;
  int      frame_length;
  int      current_image;
  bit      traffic_on;
  bit      traffic_stop;
  bit      traffic_idle;

  always @(posedge pclk) begin
    int line;
    int column;
    pclk_edges.push_back($realtime);
    #1;
    if (frame_position == 0 && (!traffic_on || traffic_stop || frames_started == MAX_FRAMES)) begin
      traffic_idle = traffic_stop;
      pix_valid = 1'b0;
      pix_rgb = '0;
      pix_line_start = 1'b0;
      pix_frame_start = 1'b0;
    end else begin
      if (frame_position == 0) begin
        current_image = frames_started % case_frames;
        frame_image[frames_started] = current_image;
        frame_edge[frames_started] = pclk_edges.size();
        frames_started++;
        frame_length = (rows + 1) * line_period + random_range(0, line_period);
      end
      line = frame_position / line_period;
      column = frame_position % line_period;
      if (line < rows && column < width) begin
        pix_valid = 1'b1;
        pix_rgb = pixels[current_image * frame_pixels + line * width + column];
        pix_line_start = (column == 0);
        pix_frame_start = (column == 0) && (line == 0);
      end else begin
        pix_valid = 1'b0;
        pix_rgb = '0;
        pix_line_start = 1'b0;
        pix_frame_start = 1'b0;
      end
      frame_position++;
      if (frame_position == frame_length) begin
        frame_position = 0;
      end
    end
  end

  bit dump = $test$plusargs("dump");

  // state memory: restarts the read stream at every frame start, takes the write stream
  realtime     mclk_edges [$];
  int          memory_frame = -1;
  int          memory_index;
  logic [63:0] write_log [$];
  bit          write_first_log [$];
  bit          mclk_measure_pending;
  int          mclk_measure_stop;

  always @(posedge mclk) begin
    int latest;
    mclk_edges.push_back($realtime);
    if (rd_valid && rd_ready) begin
      memory_index++;
    end
    if (wr_valid && wr_ready) begin
      write_log.push_back(wr_data);
      write_first_log.push_back(wr_first);
      if (dump) begin
        $display("STATE %0d %b %016h", write_log.size() - 1, wr_first, wr_data);
      end
    end
    if (mclk_measure_pending && rd_ready) begin
      restart_edge[mclk_measure_stop] = mclk_edges.size() - 1;
      restart_time[mclk_measure_stop] = $realtime;
      restart_done[mclk_measure_stop] = 1'b1;
      mclk_measure_pending = 1'b0;
    end
    #1;
    latest = frames_started - 1;
    if (latest >= 0 && latest != memory_frame && pclk_edges.size() > frame_edge[latest]) begin
      memory_frame = latest;
      memory_index = 0;
    end
    if (memory_frame >= 0 && memory_index < frame_words) begin
      rd_valid = 1'b1;
      rd_data = read_words[frame_image[memory_frame] * frame_words + memory_index];
      rd_first = (memory_index == 0);
    end else begin
      rd_valid = 1'b0;
      rd_data = '0;
      rd_first = 1'b0;
    end
    wr_ready = (next_random() % 8) != 0;
  end

  realtime oclk_edges [$];

  always @(posedge oclk) begin
    oclk_edges.push_back($realtime);
  end

  // panel side
  logic [41:0] drive_log [$];
  bit          drive_waiting;
  logic [41:0] drive_waiting_word;
  int          drive_waiting_stops;
  int          pclk_long_stops;

  always @(posedge oclk) begin
    if (drv_valid && drv_ready) begin
      drive_log.push_back({drv_frame_start, drv_line_start, drv_data});
      if (dump) begin
        $display("DRIVE %0d %b%b %010h", drive_log.size() - 1, drv_frame_start, drv_line_start, drv_data);
      end
    end
    if (drive_waiting && drive_waiting_stops == pclk_long_stops) begin
      if (!drv_valid || {drv_frame_start, drv_line_start, drv_data} != drive_waiting_word) begin
        report_error("drv_ word changed before it was taken");
      end
    end
    drive_waiting = drv_valid && !drv_ready;
    drive_waiting_word = {drv_frame_start, drv_line_start, drv_data};
    drive_waiting_stops = pclk_long_stops;
    #1;
    drv_ready = (next_random() % 16) != 0;
  end

  // register port
  int      configuration_writes;
  realtime last_configuration_write;
  bit      irq_sample;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output bit error, output logic [15:0] read_data, output realtime start);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge rclk);
    start = $realtime;
    forever begin
      @(posedge rclk);
      if (reg_ack) begin
        break;
      end
    end
    error = reg_err;
    read_data = reg_rdata;
    irq_sample = reg_irq;
    if (write && address >= 8'h10) begin
      configuration_writes++;
      last_configuration_write = $realtime;
    end
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // the poller parks at its next access while the port is claimed
  bit port_claimed;
  bit poller_parked;

  task automatic claim_port();
    port_claimed = 1'b1;
    wait (poller_parked);
  endtask

  // poller: loss status and read-back of the PCLK registers, never a write to them
  bit      poller_on;
  bit      poller_stop;
  bit      poller_idle;
  bit      pclk_down;
  bit      pclk_restart_pending;
  int      pclk_measure_stop;
  realtime pclk_return_time;
  int      poll_index;
  int      register_reads;
  int      register_errors;
  realtime loss_time [$];
  logic [1:0] loss_bits [$];
  realtime status_time [$];
  logic [1:0] status_restarts [$];
  logic [1:0] status_enables [$];
  bit      status_irq [$];
  logic [15:0] irq_enable_cycle [0:3] = '{16'h0030, 16'h0010, 16'h0020, 16'h0000};
  int      irq_enable_index;

  initial begin : poller
    bit         error;
    logic [15:0] data;
    realtime    start;
    wait (poller_on);
    while (!poller_stop) begin
      if (port_claimed) begin
        poller_parked = 1'b1;
        wait (!port_claimed);
        poller_parked = 1'b0;
      end
      if (!pclk_restart_pending) begin
        register_access(1'b0, 8'h01, 16'd0, error, data, start);
        if (error) begin
          report_error("STATUS read ended with reg_err");
        end
        if (data[2]) begin
          report_error("ACCESS_TIMEOUT set");
        end
        status_time.push_back($realtime);
        status_restarts.push_back(data[4:3]);
        status_enables.push_back(irq_enable_cycle[irq_enable_index][5:4]);
        status_irq.push_back(irq_sample);
        if (data[1:0] != 2'd0) begin
          loss_time.push_back($realtime);
          loss_bits.push_back(data[1:0]);
        end
        if (data[4:3] != 2'd0 || data[1:0] != 2'd0) begin
          register_access(1'b1, 8'h01, {11'd0, data[4:3], 1'b0, data[1:0]}, error, data, start);
          if (error) begin
            report_error("STATUS write ended with reg_err");
          end
        end

        // every restart report moves reg_irq to the next enable
        if (status_restarts[status_restarts.size() - 1] != 2'd0) begin
          irq_enable_index = (irq_enable_index + 1) % 4;
          register_access(1'b1, 8'h02, irq_enable_cycle[irq_enable_index], error, data, start);
          if (error) begin
            report_error("IRQ_ENABLE write ended with reg_err");
          end
        end
      end
      register_access(1'b0, poll_address[poll_index], 16'd0, error, data, start);
      if (error) begin
        register_errors++;
        if (!pclk_down) begin
          report_error($sformatf("read of register 0x%02h ended with reg_err while PCLK was up", poll_address[poll_index]));
        end
      end else begin
        register_reads++;
        if (data != poll_value[poll_index]) begin
          report_error($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", poll_address[poll_index], data,
                                 poll_value[poll_index]));
        end
        if (pclk_restart_pending && start > pclk_return_time) begin
          restart_time[pclk_measure_stop] = start;
          restart_done[pclk_measure_stop] = 1'b1;
          pclk_restart_pending = 1'b0;
          pclk_down = 1'b0;
        end
        poll_index = (poll_index + 1) % poll_count;
      end
    end
    poller_idle = 1'b1;
  end

  // link reset during a PCLK access
  int          clear_accesses;
  int          clear_writes;
  int          clear_skewed;
  bit          clear_write;
  logic [7:0]  clear_address;
  logic [15:0] clear_old;
  logic [15:0] clear_new;
  bit          clear_done;

`ifdef HANDSHAKE_SKEW
  // The reset tree of the link reset reaches its flops at different times, which zero-delay simulation does
  // not show. Each group keeps its flops at their values for its own delay after the fall of the reset that
  // clears them, and then clears them. Delays are in RCLK periods, one setting per access in turn.
  localparam int SKEW_GROUPS = 6;
  localparam int SKEW_SETTINGS = 9;

  real skew_table [SKEW_SETTINGS][SKEW_GROUPS] = '{
    '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0},
    '{0.0, 0.9, 0.0, 0.0, 0.0, 0.0},
    '{0.0, 0.0, 0.0, 0.0, 0.3, 0.9},
    '{0.0, 0.0, 0.0, 0.9, 0.0, 0.0},
    '{0.0, 0.0, 0.0, 0.0, 0.0, 0.9},
    '{0.9, 0.0, 0.0, 0.0, 0.9, 0.0},
    '{0.0, 0.3, 0.9, 0.3, 0.0, 0.6},
    '{0.0, 0.6, 0.0, 0.9, 0.0, 0.9},
    '{0.4, 0.9, 0.0, 0.6, 0.9, 0.3}
  };
  real skew_delay [SKEW_GROUPS];
  bit  skew_on;

`define LINK_CLEAR_SKEW(held, group, reset, flop, cleared) \
  logic held; \
  always @(flop) begin \
    if (reset) held = flop; \
  end \
  always @(negedge reset) begin \
    if (skew_on && skew_delay[group] > 0.0) begin \
      if (held) force flop = 1'b1; \
      else force flop = 1'b0; \
      #(skew_delay[group] * RCLK_PERIOD); \
      force flop = cleared; \
      release flop; \
    end \
  end

  // groups: RCLK reset synchronizer, rclk_up, then the PCLK flops that RCLK samples
  `LINK_CLEAR_SKEW(held_meta, 0, dut.link_raw_rst_n, dut.u_link_rclk_reset_sync.meta, 1'b0)
  `LINK_CLEAR_SKEW(held_sync, 1, dut.link_raw_rst_n, dut.u_link_rclk_reset_sync.sync, 1'b0)
  `LINK_CLEAR_SKEW(held_rclk_up, 2, dut.link_rclk_rst_n, dut.u_register_handshake.rclk_up, 1'b0)
  `LINK_CLEAR_SKEW(held_pclk_up, 3, dut.link_pclk_rst_n, dut.u_register_handshake.pclk_up, 1'b0)
  `LINK_CLEAR_SKEW(held_answer, 4, dut.link_pclk_rst_n, dut.u_register_handshake.answer_toggle, 1'b0)
  `LINK_CLEAR_SKEW(held_err, 5, dut.link_pclk_rst_n, dut.u_register_handshake.err, 1'b1)
`endif

  function automatic string access_kind();
    return clear_write ? "write" : "read";
  endfunction

  // A table entry is written or read while PCLK stops, so that the access waits in the handshake until the
  // loss clears the link. It must end with reg_err and one reg_ack of one cycle.
  task automatic clear_access();
    int   waited;
    int   after;
    int   acks;
    bit   error;
    logic [15:0] data;
    repeat (3) @(negedge rclk);
    reg_req = 1'b1;
    reg_write = clear_write;
    reg_addr = clear_address;
    reg_wdata = clear_new;
    waited = 0;
    after = 0;
    acks = 0;
    while (waited < 400 && after < 6) begin
      @(negedge rclk);
      waited++;
      if (acks > 0) begin
        after++;
      end
      if (reg_ack) begin
        if (acks == 0) begin
          error = reg_err;
          data = reg_rdata;
          reg_req = 1'b0;
          reg_write = 1'b0;
          reg_addr = '0;
          reg_wdata = '0;
        end
        acks++;
      end
    end
    reg_req = 1'b0;
    clear_done = acks > 0 && !error;
    if (acks != 1) begin
      report_error($sformatf("%s of 0x%02h at the link reset: reg_ack high in %0d cycles", access_kind(),
                             clear_address, acks));
    end
    if (acks > 0 && !error) begin
      report_error($sformatf("%s of 0x%02h at the link reset ended without reg_err, reg_rdata 0x%04h",
                             access_kind(), clear_address, data));
    end
    if (acks > 0 && !error && !clear_write && data != clear_old) begin
      report_error($sformatf("read of 0x%02h at the link reset returned 0x%04h, the entry holds 0x%04h", clear_address,
                             data, clear_old));
    end
`ifdef HANDSHAKE_SKEW
    skew_on = 1'b0;
`endif
    port_claimed = 1'b0;
  endtask

  // the port is claimed and the access parity set up before PCLK stops at a step of the RCLK period
  task automatic clear_prepare();
    int          access;
    bit          error;
    logic [15:0] data;
    realtime     start;
    claim_port();
    access = clear_accesses;
    clear_write = (access / 2) % 2 == 0;
    clear_address = 8'h40 + 8'((access * 7) % 64);
    for (int k = 0; k < poll_count; k++) begin
      if (poll_address[k] == clear_address) begin
        clear_old = poll_value[k];
      end
    end
    clear_new = clear_old ^ 16'h005a;
`ifdef HANDSHAKE_SKEW
    // an answered access first when needed, so that both toggle parities meet the reset
    if (dut.u_register_handshake.request_toggle != 1'(access % 2)) begin
      register_access(1'b0, clear_address, 16'd0, error, data, start);
      if (error || data != clear_old) begin
        report_error($sformatf("read of 0x%02h before a PCLK stop returned 0x%04h, reg_err %0d", clear_address, data,
                               error));
      end
    end
    skew_delay = skew_table[access % SKEW_SETTINGS];
    skew_on = 1'b1;
    clear_skewed++;
`endif
    clear_accesses++;
    clear_writes += clear_write;
    @(negedge rclk);
    #((access % 8) * 21.7 + 0.9);
  endtask

  // read back after the restart, the entry must hold the old value unless the write was reported done
  task automatic clear_check();
    bit          error;
    logic [15:0] data;
    realtime     start;
    claim_port();
    register_access(1'b0, clear_address, 16'd0, error, data, start);
    port_claimed = 1'b0;
    if (error) begin
      report_error($sformatf("read-back of 0x%02h after the restart ended with reg_err", clear_address));
    end else if (clear_write && clear_done && data != clear_new) begin
      report_error($sformatf("write of 0x%04h to 0x%02h was reported done at the link reset, but the entry reads 0x%04h",
                             clear_new, clear_address, data));
    end else if (!(clear_write && clear_done) && data != clear_old) begin
      report_error($sformatf("entry 0x%02h reads 0x%04h after a %s that failed at the link reset, expected 0x%04h",
                             clear_address, data, access_kind(), clear_old));
    end
  endtask

  // clock stops
  function automatic int new_stop(input int domain, input int cycles, input bit long_stop);
    int index;
    index = stop_count;
    stop_count++;
    stop_domain[index] = domain;
    stop_long[index] = long_stop;
    stop_cycles[index] = cycles;
    stop_time[index] = $realtime;
    return index;
  endfunction

  // RCLK stops 0 to 60 OCLK cycles after the clock under test and returns 280 to 400 cycles of that clock
  // after its return, past the release
  int rclk_held_stop = -1;

  initial begin : rclk_holder
    forever begin
      wait (rclk_held_stop >= 0);
      #(random_range(0, 60) * OCLK_PERIOD);
      rclk_hold = 1'b1;
      wait (stop_return[rclk_held_stop] > 0.0);
      #(random_range(280, 400) * (stop_domain[rclk_held_stop] == PCLK_DOMAIN ? PCLK_PERIOD : MCLK_PERIOD));
      rclk_hold = 1'b0;
      rclk_held_stop = -1;
    end
  end

  task automatic stop_pclk(input int cycles, input bit long_stop, input bit with_oclk, input bit with_rclk);
    int index;
    int waited;
    int started;
    bit clearing;
    clearing = long_stop && !with_rclk;
    if (clearing) begin
      clear_prepare();
    end
    index = new_stop(PCLK_DOMAIN, cycles, long_stop);
    stop_oclk[index] = with_oclk;
    stop_held_rclk[index] = with_rclk;
    if (long_stop) begin
      pclk_long_stops++;
      pclk_measure_stop = index;
      pclk_return_time = 1.0e12;
      pclk_down = 1'b1;
      pclk_restart_pending = 1'b1;
    end
    pclk_hold = 1'b1;
    if (clearing) begin
      fork
        clear_access();
      join_none
    end
    if (with_rclk) begin
      rclk_held_stop = index;
    end
    if (with_oclk) begin
      #(random_range(60, 100) * OCLK_PERIOD);
      oclk_hold = 1'b1;
      oclk_stop_time[index] = $realtime;
      #(cycles * PCLK_PERIOD - ($realtime - stop_time[index]) + random_range(0, 99) * 0.01 * PCLK_PERIOD);
    end else begin
      #(cycles * PCLK_PERIOD + random_range(0, 99) * 0.01 * PCLK_PERIOD);
    end
    stop_edge[index] = pclk_edges.size() - 1;
    stop_first_edge[index] = pclk_edges.size();
    stop_return[index] = $realtime;
    pclk_return_time = $realtime;
    pclk_hold = 1'b0;

    // the slice must leave reset even with OCLK stopped
    if (long_stop) begin
      waited = 0;
      while (pclk_restart_pending && waited < 3000) begin
        #(PCLK_PERIOD);
        waited++;
      end
      if (pclk_restart_pending) begin
        report_error($sformatf("no PCLK register access accepted within 3000 PCLK periods of return %0d", index));
        pclk_restart_pending = 1'b0;
        pclk_down = 1'b0;
      end
    end
    if (clearing) begin
      clear_check();
    end

    // OCLK returns early in a frame, so that frame is the first one sent
    if (with_oclk) begin
      started = frames_started;
      waited = 0;
      while (frames_started == started && waited < 3000) begin
        #(PCLK_PERIOD);
        waited++;
      end
      #(random_range(0, line_period / 2) * PCLK_PERIOD);
      oclk_return_time[index] = $realtime;
      oclk_hold = 1'b0;
    end
  endtask

  task automatic stop_mclk(input int cycles, input bit long_stop, input bit with_rclk);
    int index;
    int waited;
    index = new_stop(MCLK_DOMAIN, cycles, long_stop);
    stop_held_rclk[index] = with_rclk;
    mclk_hold = 1'b1;
    if (with_rclk) begin
      rclk_held_stop = index;
    end
    #(cycles * MCLK_PERIOD + random_range(0, 99) * 0.01 * MCLK_PERIOD);
    stop_edge[index] = mclk_edges.size() - 1;
    stop_first_edge[index] = mclk_edges.size();
    stop_return[index] = $realtime;
    if (long_stop) begin
      mclk_measure_stop = index;
      mclk_measure_pending = 1'b1;
    end
    mclk_hold = 1'b0;
    if (long_stop) begin
      waited = 0;
      while (mclk_measure_pending && waited < 3000) begin
        #(MCLK_PERIOD);
        waited++;
      end
      if (mclk_measure_pending) begin
        report_error($sformatf("rd_ready still low 3000 MCLK periods after return %0d", index));
        mclk_measure_pending = 1'b0;
      end
    end
  endtask

  task automatic stop_rclk(input int cycles);
    int index;
    index = new_stop(RCLK_DOMAIN, cycles, 1'b0);
    rclk_hold = 1'b1;
    #(cycles * RCLK_PERIOD + random_range(0, 99) * 0.01 * RCLK_PERIOD);
    stop_return[index] = $realtime;
    rclk_hold = 1'b0;
  endtask

  // schedule of stops in random order at random points of the frame
  bit schedule_on;
  bit schedule_done;
  int stops_per_kind [0:KINDS-1] = '{5, 7, 2, 6, 9, 10, 1, 1};

  initial begin : scheduler
    int kinds [$];
    int position;
    int other;
    int kind;
    realtime frame_time;
    wait (schedule_on);
    if ($test$plusargs("no_stops")) begin
      stops_per_kind = '{0, 0, 0, 0, 0, 0, 0, 0};
    end
    for (int k = 0; k < KINDS; k++) begin
      for (int i = 0; i < stops_per_kind[k]; i++) begin
        kinds.push_back(k);
      end
    end
    for (int i = kinds.size() - 1; i > 0; i--) begin
      position = random_range(0, i);
      other = kinds[i];
      kinds[i] = kinds[position];
      kinds[position] = other;
    end
    frame_time = (rows + 2) * line_period * PCLK_PERIOD;
    foreach (kinds[i]) begin
      kind = kinds[i];
      #(random_range(0, (rows + 2) * line_period) * PCLK_PERIOD);
      case (kind)
        PCLK_SHORT: stop_pclk(random_range(2, 20), 1'b0, 1'b0, 1'b0);
        PCLK_LONG: stop_pclk(random_range(64, 400), 1'b1, 1'b0, 1'b0);
        PCLK_LONG_OCLK: stop_pclk(random_range(200, 600), 1'b1, 1'b1, 1'b0);
        PCLK_LONG_RCLK: stop_pclk(random_range(64, 400), 1'b1, 1'b0, 1'b1);
        MCLK_SHORT: stop_mclk(random_range(2, 14), 1'b0, 1'b0);
        MCLK_LONG: stop_mclk(random_range(50, 400), 1'b1, 1'b0);
        MCLK_LONG_RCLK: stop_mclk(random_range(50, 400), 1'b1, 1'b1);
        default: stop_rclk(random_range(2, random_range(2, 150)));
      endcase
      if (kind == PCLK_LONG || kind == PCLK_LONG_OCLK || kind == PCLK_LONG_RCLK || kind == MCLK_LONG ||
          kind == MCLK_LONG_RCLK) begin
        #(2 * frame_time);
      end
    end
    schedule_done = 1'b1;
  end

  // loss flags and reset releases inside the slice, against the stops
  int release_limit = RESTART_CYCLES;
  int detection_limit = DETECTION_CYCLES;
  bit probes_on;

  function automatic string domain_name(input int domain);
    case (domain)
      PCLK_DOMAIN: return "PCLK";
      MCLK_DOMAIN: return "MCLK";
      RCLK_DOMAIN: return "RCLK";
      default: return "OCLK";
    endcase
  endfunction

  function automatic int edge_total(input int domain);
    case (domain)
      PCLK_DOMAIN: return pclk_edges.size();
      MCLK_DOMAIN: return mclk_edges.size();
      default: return oclk_edges.size();
    endcase
  endfunction

  function automatic realtime edge_time(input int domain, input int index);
    case (domain)
      PCLK_DOMAIN: return pclk_edges[index];
      MCLK_DOMAIN: return mclk_edges[index];
      default: return oclk_edges[index];
    endcase
  endfunction

  // rising edges of a clock up to and including a moment
  function automatic int edges_until(input int domain, input realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = edge_total(domain);
    while (low < high) begin
      middle = (low + high) / 2;
      if (edge_time(domain, middle) <= moment) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // detection counts the OCLK edges after the stopped clock's last edge, up to the loss flag
  function automatic void note_loss(input int domain);
    int i;
    realtime last_edge;
    i = stop_count - 1;
    if (i < 0 || stop_domain[i] != domain || !stop_long[i] || loss_flagged[i]) begin
      report_error($sformatf("%s loss flag raised without a long stop", domain_name(domain)));
      return;
    end
    if (stop_return[i] > 0.0) begin
      report_error($sformatf("stop %0d: %s loss flag raised after the clock returned", i, domain_name(domain)));
    end
    last_edge = edge_time(domain, edge_total(domain) - 1);
    loss_flagged[i] = 1'b1;
    detection_cycles[i] = edges_until(OCLK_DOMAIN, $realtime) - edges_until(OCLK_DOMAIN, last_edge);
  endfunction

  // a release after a reset from the far domain is not a return and is not timed
  function automatic void note_release(input int domain);
    int i;
    i = stop_count - 1;
    if (i < 0 || stop_domain[i] != domain || !stop_long[i] || release_seen[i] || stop_return[i] == 0.0) begin
      return;
    end
    release_seen[i] = 1'b1;
    release_cycles[i] = edges_until(domain, $realtime) - stop_first_edge[i];
    release_time[i] = $realtime;
  endfunction

  always @(negedge probe_pclk_raw_rst_n) begin
    if (probes_on) begin
      note_loss(PCLK_DOMAIN);
    end
  end

  always @(negedge probe_mclk_raw_rst_n) begin
    if (probes_on) begin
      note_loss(MCLK_DOMAIN);
    end
  end

  always @(posedge probe_pclk_stage_rst_n) begin
    if (probes_on) begin
      note_release(PCLK_DOMAIN);
    end
  end

  always @(posedge probe_mclk_port_rst_n) begin
    if (probes_on) begin
      note_release(MCLK_DOMAIN);
    end
  end

  int rclk_resets;

  always @(negedge probe_rclk_stage_rst_n) begin
    if (probes_on) begin
      rclk_resets++;
      report_error("RCLK domain reset during traffic");
    end
  end

  // helpers for the check
  function automatic realtime pclk_edge_time(input int index);
    if (index < 0) begin
      return 0.0;
    end
    if (index < pclk_edges.size()) begin
      return pclk_edges[index];
    end
    return pclk_edges[pclk_edges.size() - 1] + (index - pclk_edges.size() + 1) * PCLK_PERIOD;
  endfunction

  function automatic int pclk_edges_until(input realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = pclk_edges.size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (pclk_edges[middle] <= moment) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  function automatic int latest_long_pclk_stop(input int edge_index);
    int found;
    found = -1;
    for (int i = 0; i < stop_count; i++) begin
      if (stop_domain[i] == PCLK_DOMAIN && stop_long[i] && stop_edge[i] < edge_index) begin
        found = i;
      end
    end
    return found;
  endfunction

  // the restart rules, frame by frame
  function automatic int taken_state(input int n);
    int i;
    int delta;
    i = latest_long_pclk_stop(frame_edge[n]);
    if (i < 0) begin
      return ALWAYS;
    end
    delta = frame_edge[n] - stop_edge[i];
    if (delta < RELEASE_EARLIEST) begin
      return NONE;
    end
    if (delta <= RELEASE_LATEST) begin
      return MAYBE;
    end
    return ALWAYS;
  endfunction

  function automatic bit pclk_cut(input int n);
    for (int i = 0; i < stop_count; i++) begin
      if (stop_domain[i] == PCLK_DOMAIN && stop_long[i] && stop_edge[i] >= frame_edge[n] &&
          stop_edge[i] < frame_edge[n] + span) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int output_state(input int n);
    int i;
    realtime ready;
    i = latest_long_pclk_stop(frame_edge[n]);
    if (i < 0 || !stop_oclk[i]) begin
      return ALWAYS;
    end
    ready = oclk_return_time[i] + OUTPUT_READY_DELAY;
    if (pclk_edge_time(frame_edge[n] + line_period + WORD_LATENCY) < ready) begin
      return NONE;
    end
    if (pclk_edge_time(frame_edge[n] + line_period) > ready) begin
      return ALWAYS;
    end
    return MAYBE;
  endfunction

  function automatic int writeback_state(input int n);
    realtime start;
    int result;
    int found;
    int i;
    int delta;
    start = pclk_edge_time(frame_edge[n]);
    result = ALWAYS;
    found = -1;
    for (i = 0; i < stop_count; i++) begin
      if (stop_domain[i] == MCLK_DOMAIN && stop_long[i] && stop_time[i] < start - LOSS_WINDOW) begin
        found = i;
      end
    end
    if (found >= 0) begin
      if (start < stop_return[found] + RELEASE_EARLIEST * MCLK_PERIOD) begin
        result = NONE;
      end else if (start <= stop_return[found] + READY_LATEST * MCLK_PERIOD) begin
        result = MAYBE;
      end
    end
    i = latest_long_pclk_stop(frame_edge[n]);
    if (i >= 0 && result == ALWAYS) begin
      delta = frame_edge[n] - stop_edge[i];
      if (delta >= RELEASE_EARLIEST && delta <= READY_LATEST) begin
        result = MAYBE;
      end
    end
    return result;
  endfunction

  // the last row of a frame drains at the first row marker of the next frame
  function automatic int write_end_edge(input int n);
    int finish;
    finish = frame_edge[n] + span;
    if (n + 1 < frames_started && frame_edge[n + 1] + line_period + WORD_LATENCY + 64 > finish) begin
      finish = frame_edge[n + 1] + line_period + WORD_LATENCY + 64;
    end
    return finish;
  endfunction

  // a loss between the start of frame first and the end of the state words of frame owner
  function automatic bit loss_in_write_span(input int first, input int owner);
    realtime start;
    realtime finish;
    start = pclk_edge_time(frame_edge[first]);
    finish = pclk_edge_time(write_end_edge(owner));
    for (int i = 0; i < stop_count; i++) begin
      if (stop_domain[i] == PCLK_DOMAIN && stop_long[i] && stop_edge[i] >= frame_edge[first] &&
          stop_edge[i] < write_end_edge(owner)) begin
        return 1'b1;
      end
      if (stop_domain[i] == MCLK_DOMAIN && stop_long[i] && stop_time[i] >= start - LOSS_WINDOW &&
          stop_time[i] <= finish) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_between(input int n);
    realtime previous_start;
    realtime start;
    previous_start = pclk_edge_time(frame_edge[n - 1]);
    start = pclk_edge_time(frame_edge[n]);
    for (int i = 0; i < stop_count; i++) begin
      if (stop_domain[i] == PCLK_DOMAIN && stop_long[i] && stop_edge[i] >= frame_edge[n - 1] &&
          stop_edge[i] < frame_edge[n]) begin
        return 1'b1;
      end
      if (stop_domain[i] == MCLK_DOMAIN && stop_long[i] && stop_time[i] >= previous_start - LOSS_WINDOW &&
          stop_time[i] <= start - LOSS_WINDOW) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // rows that may fall back to settled state because an MCLK loss reached them
  bit [1:0] row_allowed [0:MAX_ROWS-1];
  bit       row_free [0:MAX_ROWS-1];
  bit [1:0] row_variant [0:MAX_ROWS-1];

  function automatic void set_rows(input int n, input bit fetched);
    realtime start;
    realtime finish;
    bit disrupted;
    start = pclk_edge_time(frame_edge[n]);
    for (int r = 0; r < rows; r++) begin
      row_allowed[r] = fetched ? FETCHED : SETTLED;
      row_free[r] = 1'b0;
      if (fetched) begin
        finish = pclk_edge_time(frame_edge[n] + (r + 2) * line_period + WORD_LATENCY);
        disrupted = 1'b0;
        for (int i = 0; i < stop_count; i++) begin
          if (stop_domain[i] == MCLK_DOMAIN && stop_long[i] && stop_time[i] > start - LOSS_WINDOW &&
              stop_time[i] <= finish) begin
            disrupted = 1'b1;
          end
        end
        if (disrupted) begin
          row_allowed[r] = EITHER;
          row_free[r] = 1'b1;
        end
      end
    end
  endfunction

  // number of words from position that continue frame n
  function automatic int match_drive(input int n, input int position);
    int count;
    int row;
    int index;
    logic [41:0] word;
    bit [1:0] hits;
    count = 0;
    for (int r = 0; r < rows; r++) begin
      row_variant[r] = row_allowed[r];
    end
    while (count < frame_pixels && position + count < drive_log.size()) begin
      word = drive_log[position + count];
      row = count / width;
      index = frame_image[n] * frame_pixels + count;
      if (word[41] != (count == 0) || word[40] != (count % width == 0)) begin
        break;
      end
      hits = {word[39:0] == drive_settled[index], word[39:0] == drive_fetched[index]};
      if (row_free[row]) begin
        if ((hits & row_allowed[row]) == 2'b00) begin
          break;
        end
      end else begin
        if ((hits & row_variant[row]) == 2'b00) begin
          break;
        end
        row_variant[row] = hits & row_variant[row];
      end
      count++;
    end
    return count;
  endfunction

  function automatic int match_write(input int n, input int position);
    int count;
    int row;
    int index;
    logic [63:0] word;
    bit [1:0] hits;
    bit [1:0] variant [0:MAX_ROWS-1];
    count = 0;
    for (int r = 0; r < rows; r++) begin
      variant[r] = row_allowed[r];
    end
    while (count < frame_words && position + count < write_log.size()) begin
      word = write_log[position + count];
      row = count / groups;
      index = frame_image[n] * frame_words + count;
      if (write_first_log[position + count] != (count == 0)) begin
        break;
      end
      hits = {word == write_settled[index], word == write_fetched[index]};
      if (row_free[row]) begin
        if ((hits & row_allowed[row]) == 2'b00) begin
          break;
        end
      end else begin
        if ((hits & variant[row]) == 2'b00) begin
          break;
        end
        variant[row] = hits & variant[row];
      end
      count++;
    end
    return count;
  endfunction

  function automatic bit drive_starts_frame(input int position, input int n);
    int index;
    if (position >= drive_log.size() || n >= frames_started) begin
      return 1'b0;
    end
    index = frame_image[n] * frame_pixels;
    return drive_log[position][41] &&
           (drive_log[position][39:0] == drive_fetched[index] || drive_log[position][39:0] == drive_settled[index]);
  endfunction

  function automatic bit write_starts_frame(input int position, input int n);
    int index;
    if (position >= write_log.size() || n >= frames_started) begin
      return 1'b0;
    end
    index = frame_image[n] * frame_words;
    return write_first_log[position] &&
           (write_log[position] == write_fetched[index] || write_log[position] == write_settled[index]);
  endfunction

  function automatic int next_drive_frame(input int position);
    int next;
    next = position + 1;
    while (next < drive_log.size() && !drive_log[next][41]) begin
      next++;
    end
    return next;
  endfunction

  function automatic int next_write_frame(input int position);
    int next;
    next = position + 1;
    while (next < write_log.size() && !write_first_log[next]) begin
      next++;
    end
    return next;
  endfunction

  int drive_words_checked;
  int write_words_checked;
  int drive_frames_seen;
  int drive_frames_cut;
  int write_frames_seen;
  int write_frames_cut;
  int fetched_frames;
  int settled_frames;

  function automatic string variant_name(input bit [1:0] variant);
    if (variant == FETCHED) begin
      return "fetched";
    end
    if (variant == SETTLED) begin
      return "settled";
    end
    return "fetched or settled";
  endfunction

  function automatic void check_streams();
    int drive_position;
    int write_position;
    bit previous_taken;
    bit previous_complete;
    int taken;
    bit cut;
    int output_expect;
    int writeback_expect;
    bit write_cut;
    bit fetched;
    bit late_cut;
    bit drive_seen;
    bit write_seen;
    bit complete;
    bit must;
    int count;
    int index;
    int next;
    bit trace;
    trace = $test$plusargs("trace");
    drive_position = 0;
    write_position = 0;
    previous_taken = 1'b0;
    previous_complete = 1'b0;
    for (int n = 0; n < frames_started; n++) begin
      taken = taken_state(n);
      cut = pclk_cut(n);
      output_expect = output_state(n);
      writeback_expect = writeback_state(n);
      write_cut = loss_in_write_span(n, n) || n == frames_started - 1;
      fetched = n > 0 && previous_taken && previous_complete && !reset_between(n);
      late_cut = n > 0 && previous_taken && !previous_complete && !reset_between(n) && loss_in_write_span(n, n - 1);
      drive_seen = 1'b0;
      write_seen = 1'b0;
      complete = 1'b0;
      set_rows(n, fetched || late_cut);
      if (late_cut) begin
        for (int r = 0; r < rows; r++) begin
          row_allowed[r] = EITHER;
        end
      end

      // drive words
      while (drive_position < drive_log.size() && !drive_log[drive_position][41]) begin
        report_error($sformatf("drive word %0d outside a frame, before frame %0d", drive_position, n));
        drive_position++;
      end
      if (taken != NONE && output_expect != NONE) begin
        must = taken == ALWAYS && output_expect == ALWAYS && !cut;
        count = match_drive(n, drive_position);
        next = drive_position + count;
        if (count == frame_pixels) begin
          drive_seen = 1'b1;
          drive_frames_seen++;
          drive_position = next;
        end else if (count > 0 && cut && (next == drive_log.size() || drive_log[next][41])) begin
          drive_seen = 1'b1;
          drive_frames_seen++;
          drive_frames_cut++;
          drive_position = next;
        end else if (count > 0) begin
          index = frame_image[n] * frame_pixels + count;
          if (next < drive_log.size()) begin
            report_error($sformatf("frame %0d (image %0d, %s) drive word %0d: got %010h with markers %b%b, fetched %010h, settled %010h",
                                   n, frame_image[n], variant_name(row_allowed[count / width]), count,
                                   drive_log[next][39:0], drive_log[next][41], drive_log[next][40],
                                   drive_fetched[index], drive_settled[index]));
          end else begin
            report_error($sformatf("frame %0d: drive stream ends after word %0d", n, count));
          end
          drive_seen = 1'b1;
          drive_frames_seen++;
          drive_position = next_drive_frame(drive_position);
        end else if (must) begin
          if (drive_position >= drive_log.size()) begin
            report_error($sformatf("frame %0d (image %0d): no drive words", n, frame_image[n]));
          end else if (drive_starts_frame(drive_position, n + 1)) begin
            report_error($sformatf("frame %0d (image %0d): drive frame lost", n, frame_image[n]));
          end else begin
            index = frame_image[n] * frame_pixels;
            report_error($sformatf("frame %0d (image %0d, %s) drive word 0: got %010h, fetched %010h, settled %010h",
                                   n, frame_image[n], variant_name(row_allowed[0]), drive_log[drive_position][39:0],
                                   drive_fetched[index], drive_settled[index]));
            drive_position = next_drive_frame(drive_position);
          end
        end
        drive_words_checked += count;
      end

      // state words
      if (drive_seen) begin
        for (int r = 0; r < rows; r++) begin
          if (!row_free[r]) begin
            row_allowed[r] = row_variant[r];
          end
        end
      end
      while (write_position < write_log.size() && !write_first_log[write_position]) begin
        report_error($sformatf("state word %0d outside a frame, before frame %0d", write_position, n));
        write_position++;
      end
      if (taken != NONE && writeback_expect != NONE) begin
        must = (taken == ALWAYS || drive_seen) && writeback_expect == ALWAYS && !write_cut;
        count = match_write(n, write_position);
        next = write_position + count;
        if (count == frame_words) begin
          write_seen = 1'b1;
          complete = 1'b1;
          write_frames_seen++;
          write_position = next;
        end else if (count > 0 && write_cut && (next == write_log.size() || write_first_log[next])) begin
          write_seen = 1'b1;
          write_frames_seen++;
          write_frames_cut++;
          write_position = next;
        end else if (count > 0) begin
          index = frame_image[n] * frame_words + count;
          if (next < write_log.size()) begin
            report_error($sformatf("frame %0d (image %0d, %s) state word %0d: got %016h first %b, fetched %016h, settled %016h",
                                   n, frame_image[n], variant_name(row_allowed[count / groups]), count,
                                   write_log[next], write_first_log[next], write_fetched[index], write_settled[index]));
          end else begin
            report_error($sformatf("frame %0d: state stream ends after word %0d", n, count));
          end
          write_seen = 1'b1;
          write_frames_seen++;
          write_position = next_write_frame(write_position);
        end else if (must) begin
          if (write_position >= write_log.size()) begin
            report_error($sformatf("frame %0d (image %0d): no state words", n, frame_image[n]));
          end else if (write_starts_frame(write_position, n + 1)) begin
            report_error($sformatf("frame %0d (image %0d): state frame lost", n, frame_image[n]));
          end else begin
            index = frame_image[n] * frame_words;
            report_error($sformatf("frame %0d (image %0d, %s) state word 0: got %016h, fetched %016h, settled %016h",
                                   n, frame_image[n], variant_name(row_allowed[0]), write_log[write_position],
                                   write_fetched[index], write_settled[index]));
            write_position = next_write_frame(write_position);
          end
        end
        write_words_checked += count;
      end

      if (trace) begin
        $display("TRACE frame %0d image %0d edge %0d: taken %0d output %0d writeback %0d cut %b/%b fetched %b, drive %b at %0d, state %b complete %b at %0d",
                 n, frame_image[n], frame_edge[n], taken, output_expect, writeback_expect, cut, write_cut, fetched,
                 drive_seen, drive_position, write_seen, complete, write_position);
      end
      if (drive_seen || write_seen) begin
        if (fetched) begin
          fetched_frames++;
        end else begin
          settled_frames++;
        end
      end
      previous_taken = taken == ALWAYS || drive_seen || write_seen;
      previous_complete = complete;
    end
    if (drive_position < drive_log.size()) begin
      report_error($sformatf("%0d drive words after the last expected frame", drive_log.size() - drive_position));
    end
    if (write_position < write_log.size()) begin
      report_error($sformatf("%0d state words after the last expected frame", write_log.size() - write_position));
    end
  endfunction

  // restart times against their limits
  int pclk_returns;
  int pclk_restart_least;
  int pclk_restart_most;
  int mclk_returns;
  int mclk_restart_least;
  int mclk_restart_most;
  int mclk_margin_least;

  function automatic void check_restarts();
    int cycles;
    int frame_cycle;
    int first_frame;
    int limit;
    realtime first_edge;
    pclk_restart_least = 1 << 30;
    pclk_restart_most = 0;
    mclk_restart_least = 1 << 30;
    mclk_restart_most = 0;
    mclk_margin_least = 1 << 30;
    for (int i = 0; i < stop_count; i++) begin
      if (!stop_long[i] || !restart_done[i]) begin
        continue;
      end
      if (stop_domain[i] == PCLK_DOMAIN && stop_held_rclk[i]) begin
        $display("PCLK return %0d after %0d cycles stopped, RCLK stopped across the release: restart time not measured",
                 i, stop_cycles[i]);
      end else if (stop_domain[i] == PCLK_DOMAIN) begin
        cycles = pclk_edges_until(restart_time[i]) - stop_first_edge[i] + 1;
        pclk_returns++;
        pclk_restart_least = cycles < pclk_restart_least ? cycles : pclk_restart_least;
        pclk_restart_most = cycles > pclk_restart_most ? cycles : pclk_restart_most;
        $display("PCLK return %0d after %0d cycles stopped, OCLK %s: first accepted PCLK register access in cycle %0d",
                 i, stop_cycles[i], stop_oclk[i] ? "stopped" : "running", cycles);
        if (cycles > RESTART_CYCLES + PCLK_OVERHEAD) begin
          report_error($sformatf("PCLK return %0d: %0d cycles to the first accepted access, limit %0d", i, cycles,
                                 RESTART_CYCLES + PCLK_OVERHEAD));
        end
      end else if (stop_domain[i] == MCLK_DOMAIN) begin
        cycles = restart_edge[i] - stop_first_edge[i] + 1;
        first_edge = mclk_edges[stop_first_edge[i]];
        first_frame = 1 << 30;
        for (int n = 0; n < frames_started; n++) begin
          frame_cycle = int'($floor((pclk_edge_time(frame_edge[n]) - first_edge) / MCLK_PERIOD)) + 1;
          if (frame_cycle >= RESTART_CYCLES && frame_cycle < first_frame) begin
            first_frame = frame_cycle;
          end
        end
        limit = first_frame + MCLK_OVERHEAD;
        mclk_returns++;
        mclk_restart_least = cycles < mclk_restart_least ? cycles : mclk_restart_least;
        mclk_restart_most = cycles > mclk_restart_most ? cycles : mclk_restart_most;
        mclk_margin_least = limit - cycles < mclk_margin_least ? limit - cycles : mclk_margin_least;
        $display("MCLK return %0d after %0d cycles stopped: rd_ready in cycle %0d, first frame start from cycle 300 in cycle %0d, limit %0d",
                 i, stop_cycles[i], cycles, first_frame, limit);
        if (cycles > limit) begin
          report_error($sformatf("MCLK return %0d: rd_ready in cycle %0d, limit %0d", i, cycles, limit));
        end
      end
    end
  endfunction

  // loss status against the stops that must and must not cause it
  function automatic void check_losses();
    int found;
    for (int k = 0; k < loss_time.size(); k++) begin
      for (int domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
        if (!loss_bits[k][domain]) begin
          continue;
        end
        found = -1;
        for (int i = 0; i < stop_count; i++) begin
          if (stop_domain[i] == domain && stop_time[i] < loss_time[k]) begin
            found = i;
          end
        end
        if (found < 0 || !stop_long[found]) begin
          report_error($sformatf("%s_LOST read at %0.1f ns without a long stop before it",
                                 domain == PCLK_DOMAIN ? "PCLK" : "MCLK", loss_time[k]));
        end else begin
          loss_seen[found] = 1'b1;
        end
      end
    end
    for (int i = 0; i < stop_count; i++) begin
      if (stop_long[i] && !loss_seen[i]) begin
        report_error($sformatf("stop %0d of %0d cycles was not reported as a loss", i, stop_cycles[i]));
      end
    end
  endfunction

  // Each STATUS read that shows a restart bit belongs to the domain's latest stop before it. That stop must be
  // long and already released, and every long stop must be read so exactly once. reg_irq must follow the
  // enable in every read.
  int restart_releases [0:1];
  int restart_held [0:1];
  int restart_reported [0:1];
  int short_stops;
  int short_reported;
  int irq_reads;
  int irq_high;

  function automatic void check_restart_status();
    int reads [0:MAX_STOPS-1];
    int owner;
    for (int domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      for (int i = 0; i < stop_count; i++) begin
        reads[i] = 0;
      end
      for (int k = 0; k < status_time.size(); k++) begin
        if (!status_restarts[k][domain]) begin
          continue;
        end
        owner = -1;
        for (int i = 0; i < stop_count; i++) begin
          if (stop_domain[i] == domain && stop_time[i] < status_time[k]) begin
            owner = i;
          end
        end
        if (owner < 0) begin
          report_error($sformatf("%s_RESTARTED read at %0.1f ns before any stop", domain_name(domain), status_time[k]));
        end else if (!stop_long[owner]) begin
          short_reported++;
          report_error($sformatf("%s_RESTARTED read at %0.1f ns after short stop %0d", domain_name(domain),
                                 status_time[k], owner));
        end else if (!release_seen[owner] || status_time[k] < release_time[owner]) begin
          report_error($sformatf("%s_RESTARTED read at %0.1f ns, before the release of stop %0d", domain_name(domain),
                                 status_time[k], owner));
        end else begin
          reads[owner]++;
        end
      end
      for (int i = 0; i < stop_count; i++) begin
        if (stop_domain[i] != domain) begin
          continue;
        end
        if (!stop_long[i]) begin
          short_stops++;
          continue;
        end
        restart_releases[domain]++;
        restart_held[domain] += stop_held_rclk[i];
        if (reads[i] == 1) begin
          restart_reported[domain]++;
        end else begin
          report_error($sformatf("stop %0d: the %s release after the loss was read in STATUS %0d times, expected once",
                                 i, domain_name(domain), reads[i]));
        end
      end
    end
    for (int k = 0; k < status_time.size(); k++) begin
      irq_reads++;
      irq_high += status_irq[k];
      if (status_irq[k] != |(status_restarts[k] & status_enables[k])) begin
        report_error($sformatf("reg_irq %0d with restart bits %b and their enables %b at %0.1f ns", status_irq[k],
                               status_restarts[k], status_enables[k], status_time[k]));
      end
    end
  endfunction

  // loss detection and reset release of every long stop against their limits
  int detections [0:1];
  int detection_least [0:1];
  int detection_most [0:1];
  int releases [0:1];
  int release_least [0:1];
  int release_most [0:1];

  function automatic void check_probes();
    int domain;
    for (domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      detections[domain] = 0;
      detection_least[domain] = 1 << 30;
      detection_most[domain] = 0;
      releases[domain] = 0;
      release_least[domain] = 1 << 30;
      release_most[domain] = 0;
    end
    for (int i = 0; i < stop_count; i++) begin
      domain = stop_domain[i];
      if (domain == RCLK_DOMAIN || !stop_long[i]) begin
        continue;
      end
      if (!loss_flagged[i]) begin
        report_error($sformatf("stop %0d: no %s loss flag inside the slice", i, domain_name(domain)));
      end else begin
        detections[domain]++;
        detection_least[domain] = detection_cycles[i] < detection_least[domain] ? detection_cycles[i] :
                                  detection_least[domain];
        detection_most[domain] = detection_cycles[i] > detection_most[domain] ? detection_cycles[i] :
                                 detection_most[domain];
        if (detection_cycles[i] > detection_limit) begin
          report_error($sformatf("stop %0d: %s loss flagged %0d OCLK cycles after the last edge, limit %0d", i,
                                 domain_name(domain), detection_cycles[i], detection_limit));
        end
      end
      if (!release_seen[i]) begin
        report_error($sformatf("stop %0d: no %s reset release seen after the return", i, domain_name(domain)));
      end else begin
        releases[domain]++;
        release_least[domain] = release_cycles[i] < release_least[domain] ? release_cycles[i] : release_least[domain];
        release_most[domain] = release_cycles[i] > release_most[domain] ? release_cycles[i] : release_most[domain];
        if (release_cycles[i] > release_limit) begin
          report_error($sformatf("stop %0d: %s reset released in cycle %0d after the return, limit %0d", i,
                                 domain_name(domain), release_cycles[i], release_limit));
        end
      end
      $display("%s stop %0d of %0d cycles: loss flagged %0d OCLK cycles after the last edge, reset released in cycle %0d",
               domain_name(domain), i, stop_cycles[i], detection_cycles[i], release_cycles[i]);
    end
    for (domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      if (detections[domain] == 0) begin
        detection_least[domain] = 0;
      end
      if (releases[domain] == 0) begin
        release_least[domain] = 0;
      end
    end
  endfunction

  // watchdog
  initial begin
    #(CYCLE_BUDGET * PCLK_PERIOD * 1.5);
    $display("ERROR: watchdog expired");
    $display("RESTART FAIL");
    $finish;
  end

  // reset, configuration, traffic and the final check
  string vector_files [0:7] = '{"geometry.hex", "regs.hex", "pix.hex", "rd.hex", "drv_fetched.hex", "drv_settled.hex",
                                "wr_fetched.hex", "wr_settled.hex"};

  initial begin : main
    bit          error;
    logic [15:0] data;
    realtime     start;
    realtime     end_time;
    int          tries;
    int          order [0:3];
    int          counts [0:2];
    int          long_counts [0:2];
    int          oclk_count;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("release_limit=%d", release_limit));
    void'($value$plusargs("detection_limit=%d", detection_limit));
    random_state = random_state ^ (32'h9e3779b9 * unsigned'(seed));
    if (random_state == 0) begin
      random_state = 32'h2545f491;
    end

    for (int i = 0; i < MAX_REGISTERS; i++) begin
      register_list[i] = 24'hffffff;
    end
    foreach (vector_files[i]) begin
      int handle;
      handle = $fopen({case_dir, "/", vector_files[i]}, "r");
      if (handle == 0) begin
        $display("ERROR: cannot read %s/%s", case_dir, vector_files[i]);
        $display("RESTART FAIL");
        $finish;
      end
      $fclose(handle);
    end
    geometry[0] = '0;
    $readmemh({case_dir, "/geometry.hex"}, geometry);
    $readmemh({case_dir, "/regs.hex"}, register_list);
    $readmemh({case_dir, "/pix.hex"}, pixels);
    $readmemh({case_dir, "/rd.hex"}, read_words);
    $readmemh({case_dir, "/drv_fetched.hex"}, drive_fetched);
    $readmemh({case_dir, "/drv_settled.hex"}, drive_settled);
    $readmemh({case_dir, "/wr_fetched.hex"}, write_fetched);
    $readmemh({case_dir, "/wr_settled.hex"}, write_settled);
    groups = geometry[0];
    rows = geometry[1];
    case_frames = geometry[2];
    if (groups < 2 || rows < 2 || case_frames < 1 || rows > MAX_ROWS ||
        case_frames * rows * groups * 4 > MAX_PIXELS) begin
      $display("ERROR: case %s has an unusable geometry", case_dir);
      $display("RESTART FAIL");
      $finish;
    end
    width = 4 * groups;
    line_period = width + 48;
    frame_pixels = rows * width;
    frame_words = rows * groups;
    span = (rows + 1) * line_period + WORD_LATENCY + 64;

    // every PCLK configuration register and table entry, at its reset value unless written
    for (int address = 8'h10; address < 8'h80; address++) begin
      if (address < 8'h18 || address >= 8'h40) begin
        poll_address[poll_count] = address;
        poll_value[poll_count] = reset_value(address);
        poll_count++;
      end
    end
    for (int i = 0; i < MAX_REGISTERS && register_list[i] != 24'hffffff; i++) begin
      int slot;
      slot = poll_count;
      for (int k = 0; k < poll_count; k++) begin
        if (poll_address[k] == register_list[i][23:16]) begin
          slot = k;
        end
      end
      poll_address[slot] = register_list[i][23:16];
      poll_value[slot] = register_list[i][15:0] & field_mask(register_list[i][23:16]);
      if (slot == poll_count) begin
        poll_count++;
      end
    end
    if (poll_count == 0) begin
      $display("ERROR: %s/regs.hex holds no register writes", case_dir);
      $display("RESTART FAIL");
      $finish;
    end

    pix_valid = 1'b0;
    pix_rgb = '0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    drv_ready = 1'b1;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_first = 1'b0;
    wr_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // a two-state simulator starts the reset stage flops at 0, so a flop cleared only on the
    // falling edge of its reset and clocked through a closed gate needs a second reset
    if ($test$plusargs("reset_twice")) begin
      pclk_rst_n = 1'b0;
      oclk_rst_n = 1'b0;
      mclk_rst_n = 1'b0;
      rclk_rst_n = 1'b0;
      #(5 * RCLK_PERIOD);
      pclk_rst_n = 1'b1;
      oclk_rst_n = 1'b1;
      mclk_rst_n = 1'b1;
      rclk_rst_n = 1'b1;
      #(300 * RCLK_PERIOD);
    end

    // every reset for five RCLK cycles with the clocks running, released in a random order
    pclk_rst_n = 1'b0;
    oclk_rst_n = 1'b0;
    mclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    #(5 * RCLK_PERIOD);
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int position;
      int other;
      position = random_range(0, i);
      other = order[i];
      order[i] = order[position];
      order[position] = other;
    end
    for (int i = 0; i < 4; i++) begin
      case (order[i])
        0: pclk_rst_n = 1'b1;
        1: oclk_rst_n = 1'b1;
        2: mclk_rst_n = 1'b1;
        default: rclk_rst_n = 1'b1;
      endcase
      #(random_range(1, 30) * 1.0);
    end

    // wait for both ready flags, then configure once
    tries = 0;
    do begin
      @(posedge rclk);
      #1;
      register_access(1'b0, 8'h01, 16'd0, error, data, start);
      tries++;
    end while ((error || data[9:8] != 2'b11) && tries < 200);
    if (tries >= 200) begin
      report_error("PCLK_READY and MCLK_READY not set after reset");
    end
    register_access(1'b1, 8'h01, 16'h001f, error, data, start);
    register_access(1'b1, 8'h02, irq_enable_cycle[0], error, data, start);
    if (error) begin
      report_error("IRQ_ENABLE write ended with reg_err");
    end
    for (int i = 0; i < MAX_REGISTERS && register_list[i] != 24'hffffff; i++) begin
      tries = 0;
      do begin
        register_access(1'b1, register_list[i][23:16], register_list[i][15:0], error, data, start);
        tries++;
      end while (error && tries < 20);
      if (error) begin
        report_error($sformatf("configuration write to 0x%02h failed", register_list[i][23:16]));
      end
    end

    traffic_on = 1'b1;
    poller_on = 1'b1;
    wait (frames_started >= 2);
    if (!probe_pclk_raw_rst_n || !probe_mclk_raw_rst_n || !probe_pclk_stage_rst_n || !probe_mclk_port_rst_n ||
        !probe_rclk_stage_rst_n) begin
      report_error($sformatf("probes read %b%b%b%b%b before the first stop, expected 11111", probe_pclk_raw_rst_n,
                             probe_mclk_raw_rst_n, probe_pclk_stage_rst_n, probe_mclk_port_rst_n,
                             probe_rclk_stage_rst_n));
    end
    probes_on = 1'b1;
    schedule_on = 1'b1;
    wait (schedule_done);
    #(3 * (rows + 2) * line_period * PCLK_PERIOD);
    traffic_stop = 1'b1;
    wait (traffic_idle);
    #(20 * line_period * PCLK_PERIOD);
    end_time = $realtime;
    poller_stop = 1'b1;
    wait (poller_idle);
    register_access(1'b0, 8'h20, 16'd0, error, data, start);
    $display("PSTATUS at the end: %04h%s", data, error ? " (reg_err)" : "");

    check_streams();
    check_restarts();
    check_losses();
    check_probes();
    check_restart_status();
    if (end_time > CYCLE_BUDGET * PCLK_PERIOD) begin
      report_error($sformatf("traffic ran for %0.0f ns, more than %0d PCLK periods", end_time, CYCLE_BUDGET));
    end

    counts = '{0, 0, 0};
    long_counts = '{0, 0, 0};
    oclk_count = 0;
    for (int i = 0; i < stop_count; i++) begin
      counts[stop_domain[i]]++;
      if (stop_long[i]) begin
        long_counts[stop_domain[i]]++;
      end
      if (stop_oclk[i]) begin
        oclk_count++;
      end
    end
    // only a long stop restarts PCLK or MCLK, and RCLK is not monitored
    for (int domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      if (long_counts[domain] < 10) begin
        report_error($sformatf("only %0d restarts of %s", long_counts[domain], domain_name(domain)));
      end
    end
    if (counts[RCLK_DOMAIN] < 10) begin
      report_error($sformatf("only %0d stops of RCLK", counts[RCLK_DOMAIN]));
    end
    if (oclk_count == 0) begin
      report_error("no PCLK loss with OCLK stopped");
    end

    $display("SUMMARY case %s, seed %0d", case_dir, seed);
    $display("SUMMARY stops: PCLK %0d (%0d long, %0d of them with OCLK stopped), MCLK %0d (%0d long), RCLK %0d",
             counts[0], long_counts[0], oclk_count, counts[1], long_counts[1], counts[2]);
    $display("SUMMARY frames sent %0d, drive frames received %0d (%0d cut by a reset), state frames received %0d (%0d cut)",
             frames_started, drive_frames_seen, drive_frames_cut, write_frames_seen, write_frames_cut);
    $display("SUMMARY frames solved with fetched state %0d, with settled state %0d", fetched_frames, settled_frames);
    $display("SUMMARY words checked: drive %0d, state %0d; register reads checked %0d (%0d ended with reg_err while PCLK was down)",
             drive_words_checked, write_words_checked, register_reads, register_errors);
    $display("SUMMARY PCLK restart: %0d returns, first accepted PCLK register access in cycle %0d to %0d (limit %0d)",
             pclk_returns, pclk_restart_least, pclk_restart_most, RESTART_CYCLES + PCLK_OVERHEAD);
    $display("SUMMARY MCLK restart: %0d returns, rd_ready in cycle %0d to %0d, least margin to the limit %0d cycles",
             mclk_returns, mclk_restart_least, mclk_restart_most, mclk_margin_least);
    for (int domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      $display("SUMMARY %s loss detection: %0d losses, %0d to %0d OCLK cycles after the last edge (limit %0d)",
               domain_name(domain), detections[domain], detection_least[domain], detection_most[domain],
               detection_limit);
    end
    for (int domain = PCLK_DOMAIN; domain <= MCLK_DOMAIN; domain++) begin
      $display("SUMMARY %s reset release: %0d returns, cycle %0d to %0d after the return (limit %0d)",
               domain_name(domain), releases[domain], release_least[domain], release_most[domain], release_limit);
    end
    $display("SUMMARY RCLK: %0d returns, RCLK domain reset %0d times", counts[2], rclk_resets);
    $display("SUMMARY restart status: PCLK %0d releases after a loss (%0d with RCLK stopped), %0d read once; MCLK %0d releases after a loss (%0d with RCLK stopped), %0d read once; short stops %0d, %0d reported; reg_irq checked in %0d STATUS reads, high in %0d",
             restart_releases[0], restart_held[0], restart_reported[0], restart_releases[1], restart_held[1],
             restart_reported[1], short_stops, short_reported, irq_reads, irq_high);
    $display("SUMMARY configuration writes %0d, the last acknowledged at %0.0f ns, first stop at %0.0f ns",
             configuration_writes, last_configuration_write, stop_count > 0 ? stop_time[0] : 0.0);
`ifdef HANDSHAKE_SKEW
    $display("SUMMARY link reset in an access: %0d accesses (%0d writes), reset-tree skew modelled in %0d",
             clear_accesses, clear_writes, clear_skewed);
`else
    $display("SUMMARY link reset in an access: %0d accesses (%0d writes), reset-tree skew not modelled",
             clear_accesses, clear_writes);
`endif
    $display("SUMMARY traffic time %0.0f ns (%0d PCLK periods, budget %0d)", end_time, int'(end_time / PCLK_PERIOD),
             CYCLE_BUDGET);
    $display("SUMMARY errors %0d", error_count);
    if (error_count == 0) begin
      $display("RESTART PASS");
    end else begin
      $display("RESTART FAIL");
    end
    $finish;
  end

endmodule
