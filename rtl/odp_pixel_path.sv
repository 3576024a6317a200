module odp_pixel_path #(
  parameter int SOLVER_ITERATIONS = 2
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         cfg_rst_n,
  input  logic                         filter_rst_n,
  input  logic                         fetch_rst_n,
  input  logic [SOLVER_ITERATIONS-1:0] solver_rst_n,
  input  logic                         writeback_rst_n,
  input  logic [1:0]                   line_ram_rst_n,
  input  logic                         fetch_ram_rst_n,
  input  logic                         wb_ram_rst_n,
  input  logic                         output_rst_n,
  input  logic                         pix_valid,
  input  logic [29:0]                  pix_rgb,
  input  logic                         pix_line_start,
  input  logic                         pix_frame_start,
  input  logic                         fetch_valid,
  input  logic [66:0]                  fetch_data,
  output logic                         fetch_pop,
  output logic [1:0]                   restart_frame,
  output logic                         wb_push,
  output logic [64:0]                  wb_data,
  input  logic                         wb_full,
  output logic                         out_push,
  output logic [41:0]                  out_data,
  input  logic                         out_full,
  input  logic                         out_ready,
  input  logic                         mclk_ready,
  output logic                         frame_start,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  input  logic [15:0]                  cfg_wdata,
  output logic                         cfg_done,
  output logic                         cfg_err,
  output logic [15:0]                  cfg_rdata,
  output logic                         pclk_error
);

  // configuration
  logic [31:0][7:0] back_table;
  logic [31:0][7:0] front_table;
  logic             table_write;
  logic [5:0]       table_index;
  logic [7:0]       table_data;
  logic [11:0]      rows_setting;
  logic [7:0]       groups_setting;
  logic [9:0]       back_min;
  logic [9:0]       back_max;
  logic [9:0]       front_min;
  logic [9:0]       front_max;
  logic [7:0]       gain_back;
  logic [7:0]       gain_front;

  // frame state and status events
  logic window_open;
  logic fetch_on;
  logic writeback_on;
  logic line_one;
  logic rows_done;
  logic line_err;
  logic fetch_late;
  logic writeback_late;
  logic [1:0] late_frame;
  logic row_fetch_on;
  logic row_entered;
  logic row_draining;
  logic fifo_overflow;

  odp_pclk_regs u_regs (
    .clk            (clk),
    .cfg_rst_n      (cfg_rst_n),
    .status_rst_n   (filter_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .window_open    (window_open),
    .writeback_on   (writeback_on),
    .fetch_on       (fetch_on),
    .fetch_late     (fetch_late),
    .writeback_late (writeback_late),
    .fifo_overflow  (fifo_overflow),
    .line_err       (line_err),
    .pclk_error     (pclk_error),
    .back_table     (back_table),
    .front_table    (front_table),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_data     (table_data),
    .frame_rows     (rows_setting),
    .line_groups    (groups_setting),
    .back_min       (back_min),
    .back_max       (back_max),
    .front_min      (front_min),
    .front_max      (front_max),
    .gain_back      (gain_back),
    .gain_front     (gain_front)
  );

  odp_tables u_tables (
    .clk          (clk),
    .rst_n        (cfg_rst_n),
    .scan_en      (scan_en),
    .write_enable (table_write),
    .write_index  (table_index),
    .write_data   (table_data),
    .back_table   (back_table),
    .front_table  (front_table)
  );

  // input and back-target filter, which takes the geometry of each frame at its start
  logic [11:0] frame_rows;
  logic [7:0]  line_groups;
  logic        tap_marker_next;
  logic        tap_valid;
  logic        tap_marker;
  logic        tap_row0;
  logic        tap_fetch_on;
  logic        target_valid;
  logic        target_marker;
  logic        target_row0;
  logic        target_writeback_on;
  logic        target_frame_end;
  logic [39:0] target;

  odp_filter u_filter (
    .clk                 (clk),
    .rst_n               (filter_rst_n),
    .channel_rst_n       (line_ram_rst_n),
    .pix_valid           (pix_valid),
    .pix_rgb             (pix_rgb),
    .pix_line_start      (pix_line_start),
    .pix_frame_start     (pix_frame_start),
    .rows_setting        (rows_setting),
    .groups_setting      (groups_setting),
    .fetch_on            (fetch_on),
    .writeback_on        (writeback_on),
    .frame_rows          (frame_rows),
    .line_groups         (line_groups),
    .frame_start         (frame_start),
    .line_one            (line_one),
    .rows_done           (rows_done),
    .line_err            (line_err),
    .tap_marker_next     (tap_marker_next),
    .tap_valid           (tap_valid),
    .tap_marker          (tap_marker),
    .tap_row0            (tap_row0),
    .tap_fetch_on        (tap_fetch_on),
    .target_valid        (target_valid),
    .target_marker       (target_marker),
    .target_row0         (target_row0),
    .target_writeback_on (target_writeback_on),
    .target_frame_end    (target_frame_end),
    .target              (target)
  );

  // state fetch
  logic [39:0] fetched_state;
  logic        fetched_valid;

  odp_fetch u_fetch (
    .clk             (clk),
    .rst_n           (fetch_rst_n),
    .channel_rst_n   (fetch_ram_rst_n),
    .frame_rows      (frame_rows),
    .line_groups     (line_groups),
    .mclk_ready      (mclk_ready),
    .fetch_valid     (fetch_valid),
    .fetch_data      (fetch_data),
    .fetch_pop       (fetch_pop),
    .restart_frame   (restart_frame),
    .frame_start     (frame_start),
    .tap_marker_next (tap_marker_next),
    .tap_valid       (tap_valid),
    .tap_marker      (tap_marker),
    .tap_row0        (tap_row0),
    .tap_fetch_on    (tap_fetch_on),
    .row_fetch_on    (row_fetch_on),
    .state           (fetched_state),
    .state_valid     (fetched_valid),
    .fetch_late      (fetch_late)
  );

  // joint solver, tag order frame end, writeback on, row 0, marker, valid
  logic [4:0]  drive_tag;
  logic [39:0] drive;
  logic [4:0]  predict_tag;
  logic [39:0] predict;

  odp_solver #(
    .SOLVER_ITERATIONS (SOLVER_ITERATIONS),
    .TAG_WIDTH         (5)
  ) u_solver (
    .clk           (clk),
    .rst_n         (solver_rst_n),
    .back_table    (back_table),
    .front_table   (front_table),
    .gain_back     (gain_back),
    .gain_front    (gain_front),
    .back_min      (back_min),
    .back_max      (back_max),
    .front_min     (front_min),
    .front_max     (front_max),
    .tag_in        ({target_frame_end, target_writeback_on, target_row0, target_marker, target_valid}),
    .target_in     (target),
    .fetched_state (fetched_state),
    .fetched_valid (fetched_valid),
    .drive_tag     (drive_tag),
    .drive         (drive),
    .predict_tag   (predict_tag),
    .predict       (predict)
  );

  odp_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (filter_rst_n),
    .frame_start    (frame_start),
    .line_one       (line_one),
    .rows_done      (rows_done),
    .flush_entry    (target_frame_end),
    .frame_end      (drive_tag[0] && drive_tag[4]),
    .mclk_ready     (mclk_ready),
    .writeback_late (writeback_late),
    .late_frame     (late_frame),
    .frame_rows     (frame_rows),
    .row_fetched    (tap_valid && tap_marker),
    .row_entered    (row_entered),
    .row_draining   (row_draining),
    .window_open    (window_open),
    .fetch_on       (fetch_on),
    .writeback_on   (writeback_on),
    .row_fetch_on   (row_fetch_on)
  );

  // state writeback
  logic       unused_predict_frame_end;
  logic [7:0] writeback_line_groups;

  assign unused_predict_frame_end = predict_tag[4];

  // The writeback takes the frame's row length with row 0's marker. The last row of the frame before can
  // still enter it after the next frame start, and must keep its own length.
  always_ff @(posedge clk or negedge writeback_rst_n) begin
    if (!writeback_rst_n) begin
      writeback_line_groups <= 8'd240;
    end else if (predict_tag[0] && predict_tag[2]) begin
      writeback_line_groups <= line_groups;
    end
  end

  odp_writeback u_writeback (
    .clk                  (clk),
    .rst_n                (writeback_rst_n),
    .channel_rst_n        (wb_ram_rst_n),
    .line_groups          (writeback_line_groups),
    .mclk_ready           (mclk_ready),
    .predict_valid        (predict_tag[0]),
    .predict_marker       (predict_tag[1]),
    .predict_row0         (predict_tag[2]),
    .predict_writeback_on (predict_tag[3]),
    .predict              (predict),
    .wb_push              (wb_push),
    .wb_data              (wb_data),
    .wb_full              (wb_full),
    .writeback_late       (writeback_late),
    .late_frame           (late_frame),
    .row_entered          (row_entered),
    .row_draining         (row_draining)
  );

  // drive packing
  logic unused_drive_writeback_on;

  assign unused_drive_writeback_on = drive_tag[3];

  odp_drive_pack u_drive_pack (
    .clk           (clk),
    .data_rst_n    (solver_rst_n[SOLVER_ITERATIONS-1]),
    .control_rst_n (output_rst_n),
    .drive_valid   (drive_tag[0]),
    .drive_marker  (drive_tag[1]),
    .drive_row0    (drive_tag[2]),
    .drive         (drive),
    .out_ready     (out_ready),
    .out_full      (out_full),
    .out_push      (out_push),
    .out_data      (out_data),
    .fifo_overflow (fifo_overflow)
  );

endmodule
