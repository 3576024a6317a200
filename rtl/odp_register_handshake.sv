module odp_register_handshake (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        rclk_link_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic        link_up,
  output logic        busy,
  output logic [15:0] rdata,
  output logic        answer_err,

  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        datapath_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_err,
  input  logic [15:0] cfg_rdata
);

  logic        link_released;
  logic        pclk_up_seen;
  logic        rclk_up;
  logic        request_toggle;
  logic        payload_write;
  logic [7:0]  payload_addr;
  logic [15:0] payload_wdata;
  logic        answer_seen;

  logic        pclk_up;
  logic        request_seen;
  logic        rclk_up_seen;
  logic        answer_toggle;
  logic        err;
  logic        active;
  logic        take;
  logic        datapath_up;
  logic        outstanding;

  // rclk end
  odp_sync_2ff u_link_release_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (rclk_link_rst_n),
    .q     (link_released)
  );

  odp_sync_2ff u_answer_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  odp_sync_2ff u_pclk_up_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (pclk_up),
    .q     (pclk_up_seen)
  );

  // A link reset clears the pclk end at once but reaches this end only through u_link_release_sync,
  // which clears the request here as the register port sees the link go down. Every input of the
  // register port therefore changes on an rclk edge.
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      request_toggle <= 1'b0;
      payload_write  <= 1'b0;
      payload_addr   <= '0;
      payload_wdata  <= '0;
    end else if (!link_released) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      payload_write  <= write;
      payload_addr   <= addr;
      payload_wdata  <= wdata;
    end
  end

  // The link reset sets err at any time, so it is sampled in every cycle of an access, the last time
  // in the edge at which the answer toggle leaves its synchronizer, a cycle or more after err settled.
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      answer_err <= 1'b0;
    end else if (busy) begin
      answer_err <= err;
    end
  end

  // the pclk end takes no request until the cleared toggle has reached it
  always_ff @(posedge rclk or negedge rclk_link_rst_n) begin
    if (!rclk_link_rst_n) begin
      rclk_up <= 1'b0;
    end else begin
      rclk_up <= link_released;
    end
  end

  assign link_up = link_released & pclk_up_seen;
  assign busy    = request_toggle ^ answer_seen;

  // pclk end
  odp_sync_2ff u_request_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  odp_sync_2ff u_rclk_up_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (rclk_up),
    .q     (rclk_up_seen)
  );

  assign take = (request_seen ^ answer_toggle) & rclk_up_seen & ~active & ~outstanding;

  // A reset that clears answer_toggle looks like an answer at the rclk end, and err set with it
  // makes that answer fail.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_up       <= 1'b0;
      answer_toggle <= 1'b0;
      active        <= 1'b0;
      cfg_req       <= 1'b0;
      cfg_write     <= 1'b0;
      cfg_addr      <= '0;
      cfg_wdata     <= '0;
      err           <= 1'b1;
    end else begin
      pclk_up <= 1'b1;
      cfg_req <= take & datapath_up;
      if (take && datapath_up) begin
        active    <= 1'b1;
        cfg_write <= payload_write;
        cfg_addr  <= payload_addr;
        cfg_wdata <= payload_wdata;
      end
      if (take && !datapath_up) begin
        answer_toggle <= ~answer_toggle;
        err           <= 1'b1;
      end
      if (active && cfg_done) begin
        active        <= 1'b0;
        answer_toggle <= ~answer_toggle;
        err           <= cfg_err;
      end
    end
  end

  // read data has no reset, so that it changes only with an answer
  always_ff @(posedge pclk) begin
    if (active && cfg_done) begin
      rdata <= cfg_rdata;
    end
  end

  // a request in the pixel path outlives a reset of the handshake alone
  always_ff @(posedge pclk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      datapath_up <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      datapath_up <= 1'b1;
      outstanding <= (outstanding | cfg_req) & ~cfg_done;
    end
  end

endmodule
