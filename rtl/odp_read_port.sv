module odp_read_port (
  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        frame_event,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_first,
  output logic        ready,

  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        fetch_pop,
  input  logic [1:0]  restart_frame,
  output logic        fetch_valid,
  output logic [66:0] fetch_data
);

  logic       frame_seen;
  logic       frame_synced;
  logic       full;
  logic       push;
  logic [1:0] frame_gray;
  logic [1:0] frame;

  // Closed until the first frame start after the reset. The frame synchronizers
  // below show their reset value until the second edge after the release, so no
  // word is taken before the third edge, whenever the frame start arrives.
  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      ready        <= 1'b0;
      frame_synced <= 1'b0;
      frame_seen   <= 1'b0;
    end else begin
      ready        <= 1'b1;
      frame_synced <= ready;
      if (frame_event) begin
        frame_seen <= 1'b1;
      end
    end
  end

  assign rd_ready = frame_seen & frame_synced & ~full;
  assign push     = rd_valid & rd_ready;

  // frame that a restarting rd_first goes to, stored with every word
  for (genvar b = 0; b < 2; b++) begin : g_frame_sync
    odp_sync_2ff u_sync (
      .clk   (mclk),
      .rst_n (mclk_rst_n),
      .d     (restart_frame[b]),
      .q     (frame_gray[b])
    );
  end

  assign frame = {frame_gray[1], frame_gray[1] ^ frame_gray[0]};

  odp_async_fifo #(
    .WIDTH (67),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (mclk),
    .wr_rst_n (mclk_rst_n),
    .wr_push  (push),
    .wr_data  ({frame, rd_first, rd_data}),
    .wr_full  (full),
    .rd_clk   (pclk),
    .rd_rst_n (pclk_rst_n),
    .rd_pop   (fetch_pop),
    .rd_valid (fetch_valid),
    .rd_data  (fetch_data)
  );

endmodule
