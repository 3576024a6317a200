module odp_slice #(
  parameter int SOLVER_ITERATIONS = 2
) (
  input  logic        pclk,
  input  logic        oclk,
  input  logic        mclk,
  input  logic        rclk,
  input  logic        scan_clk,

  input  logic        pclk_rst_n,
  input  logic        oclk_rst_n,
  input  logic        mclk_rst_n,
  input  logic        rclk_rst_n,

  input  logic        pix_valid,
  input  logic [29:0] pix_rgb,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  output logic        drv_valid,
  input  logic        drv_ready,
  output logic [39:0] drv_data,
  output logic        drv_line_start,
  output logic        drv_frame_start,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_first,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic        wr_first,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // pclk datapath regions, one stage flop each. The sram channels are numbered ahead of the solver to
  // keep their indices fixed at every SOLVER_ITERATIONS.
  localparam int FILTER       = 0;
  localparam int FETCH        = 1;
  localparam int WRITEBACK    = 2;
  localparam int OUTPUT       = 3;
  localparam int LINE_RAMS    = 4;
  localparam int FETCH_RAMS   = 6;
  localparam int WB_RAMS      = 7;
  localparam int SOLVER       = 8;
  localparam int PCLK_REGIONS = SOLVER + SOLVER_ITERATIONS;

  localparam int MONITORS    = 0;
  localparam int OUTPUT_PORT = 1;

  // grid points of the floorplan, 180 um apart, that lie clear of the srams and the notch
  localparam int SPARE_GRID_CLUSTERS = 39;

  logic                    pclk_muxed;
  logic                    oclk_muxed;
  logic                    mclk_muxed;
  logic                    rclk_muxed;

  logic                    pclk_loss;
  logic                    mclk_loss;
  logic                    pclk_raw_rst_n;
  logic                    mclk_raw_rst_n;
  logic                    link_raw_rst_n;

  logic                    pclk_port_rst_n;
  logic                    cfg_rst_n;
  logic                    pclk_released;
  logic                    pclk_release_rst_n;
  logic [PCLK_REGIONS-1:0] pclk_stage_rst_n;
  logic                    mclk_released;
  logic                    mclk_release_rst_n;
  logic                    mclk_stage_rst_n;
  logic                    mclk_port_sync_rst_n;
  logic                    oclk_release_rst_n;
  logic [1:0]              oclk_stage_rst_n;
  logic                    rclk_stage_rst_n;
  logic                    rclk_sync_rst_n;
  logic                    mclk_release_pclk_rst_n;
  logic                    oclk_release_pclk_rst_n;
  logic                    pclk_release_mclk_rst_n;
  logic                    pclk_release_oclk_rst_n;
  logic                    link_rclk_rst_n;
  logic                    link_pclk_rst_n;

  logic                    fetch_read_rst_n;
  logic                    wb_write_rst_n;
  logic                    out_write_rst_n;
  logic                    mclk_port_rst_n;
  logic                    oclk_port_rst_n;

  logic                    pclk_activity;
  logic                    mclk_activity;
  logic                    pclk_lost_event;
  logic                    mclk_lost_event;
  logic                    pclk_lost_status;
  logic                    mclk_lost_status;
  logic                    pclk_loss_held;
  logic                    mclk_loss_held;
  logic                    pclk_restart;
  logic                    mclk_restart;
  logic                    pclk_restart_status;
  logic                    mclk_restart_status;
  logic                    frame_start;
  logic                    frame_event;

  logic                    fetch_valid;
  logic [66:0]             fetch_data;
  logic                    fetch_pop;
  logic [1:0]              restart_frame;
  logic                    wb_push;
  logic [64:0]             wb_data;
  logic                    wb_full;
  logic                    out_push;
  logic [41:0]             out_data;
  logic                    out_full;
  logic                    out_ready;
  logic                    mclk_port_ready;
  logic                    oclk_port_ready;
  logic                    mclk_ready;

  logic                    cfg_req;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [15:0]             cfg_wdata;
  logic                    cfg_done;
  logic                    cfg_err;
  logic [15:0]             cfg_rdata;
  logic                    pclk_error;
  logic                    pclk_error_q;

  logic                    pclk_ready_rclk;
  logic                    mclk_ready_rclk;
  logic                    pclk_error_rclk;
  logic                    link_start;
  logic                    link_up;
  logic                    link_busy;
  logic [15:0]             link_rdata;
  logic                    link_err;

  // clock muxes
  odp_clock_mux u_pclk_mux (
    .functional_clk (pclk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (pclk_muxed)
  );

  odp_clock_mux u_oclk_mux (
    .functional_clk (oclk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (oclk_muxed)
  );

  odp_clock_mux u_mclk_mux (
    .functional_clk (mclk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (mclk_muxed)
  );

  odp_clock_mux u_rclk_mux (
    .functional_clk (rclk),
    .test_clk       (scan_clk),
    .test_mode      (scan_mode),
    .clk            (rclk_muxed)
  );

  // raw resets
  assign pclk_raw_rst_n = pclk_rst_n & ~pclk_loss;
  assign mclk_raw_rst_n = mclk_rst_n & ~mclk_loss;
  assign link_raw_rst_n = pclk_rst_n & rclk_rst_n & ~pclk_loss;

  // reset controllers
  odp_reset_ctrl #(
    .STAGES (1)
  ) u_cfg_reset (
    .clk           (pclk_muxed),
    .raw_rst_n     (pclk_rst_n),
    .scan_mode     (scan_mode),
    .sync_rst_n    (pclk_port_rst_n),
    .released      (),
    .release_rst_n (),
    .stage_rst_n   (cfg_rst_n)
  );

  odp_reset_ctrl #(
    .STAGES (PCLK_REGIONS)
  ) u_pclk_reset (
    .clk           (pclk_muxed),
    .raw_rst_n     (pclk_raw_rst_n),
    .scan_mode     (scan_mode),
    .sync_rst_n    (),
    .released      (pclk_released),
    .release_rst_n (pclk_release_rst_n),
    .stage_rst_n   (pclk_stage_rst_n)
  );

  odp_reset_ctrl #(
    .STAGES (1)
  ) u_mclk_reset (
    .clk           (mclk_muxed),
    .raw_rst_n     (mclk_raw_rst_n),
    .scan_mode     (scan_mode),
    .sync_rst_n    (),
    .released      (mclk_released),
    .release_rst_n (mclk_release_rst_n),
    .stage_rst_n   (mclk_stage_rst_n)
  );

  odp_reset_ctrl #(
    .STAGES (2)
  ) u_oclk_reset (
    .clk           (oclk_muxed),
    .raw_rst_n     (oclk_rst_n),
    .scan_mode     (scan_mode),
    .sync_rst_n    (),
    .released      (),
    .release_rst_n (oclk_release_rst_n),
    .stage_rst_n   (oclk_stage_rst_n)
  );

  odp_reset_ctrl #(
    .STAGES (1)
  ) u_rclk_reset (
    .clk           (rclk_muxed),
    .raw_rst_n     (rclk_rst_n),
    .scan_mode     (scan_mode),
    .sync_rst_n    (rclk_sync_rst_n),
    .released      (),
    .release_rst_n (),
    .stage_rst_n   (rclk_stage_rst_n)
  );

  odp_reset_sync u_mclk_port_reset_sync (
    .clk       (mclk_muxed),
    .raw_rst_n (mclk_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (mclk_port_sync_rst_n)
  );

  // far release seen by each side of a crossing
  odp_reset_sync u_mclk_release_pclk_sync (
    .clk       (pclk_muxed),
    .raw_rst_n (mclk_release_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (mclk_release_pclk_rst_n)
  );

  odp_reset_sync u_oclk_release_pclk_sync (
    .clk       (pclk_muxed),
    .raw_rst_n (oclk_release_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (oclk_release_pclk_rst_n)
  );

  odp_reset_sync u_pclk_release_mclk_sync (
    .clk       (mclk_muxed),
    .raw_rst_n (pclk_release_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (pclk_release_mclk_rst_n)
  );

  odp_reset_sync u_pclk_release_oclk_sync (
    .clk       (oclk_muxed),
    .raw_rst_n (pclk_release_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (pclk_release_oclk_rst_n)
  );

  assign fetch_read_rst_n = pclk_stage_rst_n[FETCH] & mclk_release_pclk_rst_n;
  assign wb_write_rst_n   = pclk_stage_rst_n[WRITEBACK] & mclk_release_pclk_rst_n;
  assign out_write_rst_n  = pclk_stage_rst_n[OUTPUT] & oclk_release_pclk_rst_n;
  assign mclk_port_rst_n  = mclk_stage_rst_n & pclk_release_mclk_rst_n;
  assign oclk_port_rst_n  = oclk_stage_rst_n[OUTPUT_PORT] & pclk_release_oclk_rst_n;

  // link reset of the register handshake, one copy in each clock
  odp_reset_sync u_link_rclk_reset_sync (
    .clk       (rclk_muxed),
    .raw_rst_n (link_raw_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_rclk_rst_n)
  );

  odp_reset_sync u_link_pclk_reset_sync (
    .clk       (pclk_muxed),
    .raw_rst_n (link_raw_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_pclk_rst_n)
  );

  // clock-activity monitors
  odp_activity_toggle u_pclk_activity (
    .clk      (pclk_muxed),
    .rst_n    (pclk_port_rst_n),
    .activity (pclk_activity)
  );

  odp_activity_toggle u_mclk_activity (
    .clk      (mclk_muxed),
    .rst_n    (mclk_port_sync_rst_n),
    .activity (mclk_activity)
  );

  odp_clock_monitor u_pclk_monitor (
    .clk        (oclk_muxed),
    .rst_n      (oclk_stage_rst_n[MONITORS]),
    .activity   (pclk_activity),
    .port_rst_n (pclk_rst_n),
    .lost       (pclk_lost_event)
  );

  odp_clock_monitor u_mclk_monitor (
    .clk        (oclk_muxed),
    .rst_n      (oclk_stage_rst_n[MONITORS]),
    .activity   (mclk_activity),
    .port_rst_n (mclk_rst_n),
    .lost       (mclk_lost_event)
  );

  // event captures
  odp_event_capture u_pclk_loss_capture (
    .src_clk   (oclk_muxed),
    .src_rst_n (oclk_stage_rst_n[MONITORS]),
    .src_event (pclk_lost_event),
    .dst_clk   (pclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (pclk_loss),
    .dst_event ()
  );

  odp_event_capture u_mclk_loss_capture (
    .src_clk   (oclk_muxed),
    .src_rst_n (oclk_stage_rst_n[MONITORS]),
    .src_event (mclk_lost_event),
    .dst_clk   (mclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (mclk_loss),
    .dst_event ()
  );

  odp_event_capture u_pclk_lost_capture (
    .src_clk   (oclk_muxed),
    .src_rst_n (oclk_stage_rst_n[MONITORS]),
    .src_event (pclk_lost_event),
    .dst_clk   (rclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (),
    .dst_event (pclk_lost_status)
  );

  odp_event_capture u_mclk_lost_capture (
    .src_clk   (oclk_muxed),
    .src_rst_n (oclk_stage_rst_n[MONITORS]),
    .src_event (mclk_lost_event),
    .dst_clk   (rclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (),
    .dst_event (mclk_lost_status)
  );

  // A loss is held from the clock's return to the release after it. The loss flag is set with the clock
  // stopped and stays up for the first three edges after it returns, so it is sampled as a steady level.
  always_ff @(posedge pclk_muxed or negedge pclk_port_rst_n) begin
    if (!pclk_port_rst_n) begin
      pclk_loss_held <= 1'b0;
    end else begin
      pclk_loss_held <= pclk_loss | (pclk_loss_held & ~pclk_released);
    end
  end

  always_ff @(posedge mclk_muxed or negedge mclk_port_sync_rst_n) begin
    if (!mclk_port_sync_rst_n) begin
      mclk_loss_held <= 1'b0;
    end else begin
      mclk_loss_held <= mclk_loss | (mclk_loss_held & ~mclk_released);
    end
  end

  assign pclk_restart = pclk_loss_held & pclk_released;
  assign mclk_restart = mclk_loss_held & mclk_released;

  odp_event_capture u_pclk_restart_capture (
    .src_clk   (pclk_muxed),
    .src_rst_n (pclk_port_rst_n),
    .src_event (pclk_restart),
    .dst_clk   (rclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (),
    .dst_event (pclk_restart_status)
  );

  odp_event_capture u_mclk_restart_capture (
    .src_clk   (mclk_muxed),
    .src_rst_n (mclk_port_sync_rst_n),
    .src_event (mclk_restart),
    .dst_clk   (rclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (),
    .dst_event (mclk_restart_status)
  );

  odp_event_capture u_frame_capture (
    .src_clk   (pclk_muxed),
    .src_rst_n (pclk_stage_rst_n[FILTER]),
    .src_event (frame_start),
    .dst_clk   (mclk_muxed),
    .scan_mode (scan_mode),
    .dst_flag  (),
    .dst_event (frame_event)
  );

  // pixel path
  odp_pixel_path #(
    .SOLVER_ITERATIONS (SOLVER_ITERATIONS)
  ) u_pixel_path (
    .clk             (pclk_muxed),
    .scan_en         (scan_en),
    .cfg_rst_n       (cfg_rst_n),
    .filter_rst_n    (pclk_stage_rst_n[FILTER]),
    .fetch_rst_n     (pclk_stage_rst_n[FETCH]),
    .solver_rst_n    (pclk_stage_rst_n[SOLVER +: SOLVER_ITERATIONS]),
    .writeback_rst_n (pclk_stage_rst_n[WRITEBACK]),
    .line_ram_rst_n  (pclk_stage_rst_n[LINE_RAMS +: 2]),
    .fetch_ram_rst_n (pclk_stage_rst_n[FETCH_RAMS]),
    .wb_ram_rst_n    (pclk_stage_rst_n[WB_RAMS]),
    .output_rst_n    (pclk_stage_rst_n[OUTPUT]),
    .pix_valid       (pix_valid),
    .pix_rgb         (pix_rgb),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .fetch_valid     (fetch_valid),
    .fetch_data      (fetch_data),
    .fetch_pop       (fetch_pop),
    .restart_frame   (restart_frame),
    .wb_push         (wb_push),
    .wb_data         (wb_data),
    .wb_full         (wb_full),
    .out_push        (out_push),
    .out_data        (out_data),
    .out_full        (out_full),
    .out_ready       (out_ready),
    .mclk_ready      (mclk_ready),
    .frame_start     (frame_start),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .pclk_error      (pclk_error)
  );

  // stream and output crossings
  odp_read_port u_read_port (
    .mclk          (mclk_muxed),
    .mclk_rst_n    (mclk_port_rst_n),
    .frame_event   (frame_event),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_first      (rd_first),
    .ready         (mclk_port_ready),
    .pclk          (pclk_muxed),
    .pclk_rst_n    (fetch_read_rst_n),
    .fetch_pop     (fetch_pop),
    .restart_frame (restart_frame),
    .fetch_valid   (fetch_valid),
    .fetch_data    (fetch_data)
  );

  odp_write_port u_write_port (
    .pclk       (pclk_muxed),
    .pclk_rst_n (wb_write_rst_n),
    .wb_push    (wb_push),
    .wb_data    (wb_data),
    .wb_full    (wb_full),
    .mclk       (mclk_muxed),
    .mclk_rst_n (mclk_port_rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_first   (wr_first)
  );

  odp_output_port u_output_port (
    .pclk            (pclk_muxed),
    .pclk_rst_n      (out_write_rst_n),
    .out_push        (out_push),
    .out_data        (out_data),
    .out_full        (out_full),
    .oclk            (oclk_muxed),
    .oclk_rst_n      (oclk_port_rst_n),
    .ready           (oclk_port_ready),
    .drv_valid       (drv_valid),
    .drv_ready       (drv_ready),
    .drv_data        (drv_data),
    .drv_line_start  (drv_line_start),
    .drv_frame_start (drv_frame_start)
  );

  // ready flags; the rclk copies run during the release count, so that they are
  // valid in the first cycle after it
  odp_sync_2ff u_mclk_ready_sync (
    .clk   (pclk_muxed),
    .rst_n (fetch_read_rst_n),
    .d     (mclk_port_ready),
    .q     (mclk_ready)
  );

  odp_sync_2ff u_out_ready_sync (
    .clk   (pclk_muxed),
    .rst_n (out_write_rst_n),
    .d     (oclk_port_ready),
    .q     (out_ready)
  );

  odp_sync_2ff u_pclk_ready_sync (
    .clk   (rclk_muxed),
    .rst_n (rclk_sync_rst_n),
    .d     (pclk_released),
    .q     (pclk_ready_rclk)
  );

  odp_sync_2ff u_mclk_ready_rclk_sync (
    .clk   (rclk_muxed),
    .rst_n (rclk_sync_rst_n),
    .d     (mclk_released),
    .q     (mclk_ready_rclk)
  );

  // the error summary leaves pclk from a single flop
  always_ff @(posedge pclk_muxed or negedge pclk_stage_rst_n[FILTER]) begin
    if (!pclk_stage_rst_n[FILTER]) begin
      pclk_error_q <= 1'b0;
    end else begin
      pclk_error_q <= pclk_error;
    end
  end

  odp_sync_2ff u_pclk_error_sync (
    .clk   (rclk_muxed),
    .rst_n (rclk_sync_rst_n),
    .d     (pclk_error_q),
    .q     (pclk_error_rclk)
  );

  // register port
  odp_register_port u_register_port (
    .clk            (rclk_muxed),
    .rst_n          (rclk_stage_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .reg_irq        (reg_irq),
    .pclk_ready     (pclk_ready_rclk),
    .mclk_ready     (mclk_ready_rclk),
    .pclk_error     (pclk_error_rclk),
    .pclk_lost      (pclk_lost_status),
    .mclk_lost      (mclk_lost_status),
    .pclk_restarted (pclk_restart_status),
    .mclk_restarted (mclk_restart_status),
    .link_start     (link_start),
    .link_up        (link_up),
    .link_busy      (link_busy),
    .link_rdata     (link_rdata),
    .link_err       (link_err)
  );

  odp_register_handshake u_register_handshake (
    .rclk            (rclk_muxed),
    .rclk_rst_n      (rclk_sync_rst_n),
    .rclk_link_rst_n (link_rclk_rst_n),
    .start           (link_start),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .link_up         (link_up),
    .busy            (link_busy),
    .rdata           (link_rdata),
    .answer_err      (link_err),
    .pclk            (pclk_muxed),
    .pclk_rst_n      (link_pclk_rst_n),
    .datapath_rst_n  (pclk_stage_rst_n[FILTER]),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata)
  );

  // Spare cells for changes on metal alone: larger clusters beside each domain's control logic and one
  // on every grid point of the standard-cell area. The floorplan places them by these names.
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_rclk_0 (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_rclk_1 (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_rclk_2 (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_oclk (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_pclk_reset (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_mclk_reset (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_fetch (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_writeback (.scan_mode(scan_mode));
  odp_spare_cluster #(.CONTROL(1'b1)) u_spare_config (.scan_mode(scan_mode));

  for (genvar index = 0; index < SPARE_GRID_CLUSTERS; index++) begin : g_spare_grid
    odp_spare_cluster u_cluster (
      .scan_mode (scan_mode)
    );
  end

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
