module odp_register_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  input  logic        pclk_ready,
  input  logic        mclk_ready,
  input  logic        pclk_error,
  input  logic        pclk_lost,
  input  logic        mclk_lost,
  input  logic        pclk_restarted,
  input  logic        mclk_restarted,

  output logic        link_start,
  input  logic        link_up,
  input  logic        link_busy,
  input  logic [15:0] link_rdata,
  input  logic        link_err
);

  localparam logic [11:0] ID_DEVICE     = 12'h0D5;
  localparam logic [3:0]  REVISION      = 4'h5;
  localparam logic [15:0] TIMEOUT_RESET = 16'd8192;

  logic        waiting;
  logic [21:0] wait_count;
  logic [15:0] timeout_limit;
  logic        expired;
  logic [4:0]  sticky;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [5:0]  irq_enable;
  logic [15:0] timeout;
  logic [15:0] status;
  logic        request;
  logic        local_access;
  logic        pclk_access;
  logic        local_error;
  logic        local_write;
  logic [15:0] local_rdata;
  logic [3:0]  revision;

  // revision field, one tie pair a bit
  odp_revision_bit #(.VALUE(REVISION[0])) u_revision_0 (.value(revision[0]));
  odp_revision_bit #(.VALUE(REVISION[1])) u_revision_1 (.value(revision[1]));
  odp_revision_bit #(.VALUE(REVISION[2])) u_revision_2 (.value(revision[2]));
  odp_revision_bit #(.VALUE(REVISION[3])) u_revision_3 (.value(revision[3]));

  // decode
  assign request      = reg_req & ~reg_ack & ~waiting;
  assign local_access = (reg_addr[7:4] == 4'h0);
  assign pclk_access  = ~reg_addr[7] & ~local_access;
  assign local_error  = (reg_addr[3:2] != 2'd0) | (reg_write & (reg_addr[1:0] == 2'd0));
  assign local_write  = request & local_access & reg_write & ~local_error;
  assign link_start   = request & pclk_access & pclk_ready & link_up & ~link_busy;

  assign status = {5'd0, pclk_error, mclk_ready, pclk_ready, 3'd0, sticky};

  always_comb begin
    case (reg_addr[1:0])
      2'd0:    local_rdata = {ID_DEVICE, revision};
      2'd1:    local_rdata = status;
      2'd2:    local_rdata = {10'd0, irq_enable};
      default: local_rdata = timeout;
    endcase
  end

  // access sequencing
  assign timeout_limit = (timeout == 16'd0) ? 16'd1 : timeout;
  assign expired       = (wait_count[21:6] == timeout_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_err    <= 1'b0;
    end else begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_err    <= 1'b0;
      if (waiting) begin
        wait_count <= wait_count + 22'd1;
      end
      if (request) begin
        if (local_access) begin
          reg_ack   <= 1'b1;
          reg_err   <= local_error;
          reg_rdata <= (reg_write | local_error) ? 16'd0 : local_rdata;
        end else if (link_start) begin
          waiting    <= 1'b1;
          wait_count <= '0;
        end else begin
          reg_ack <= 1'b1;
          reg_err <= 1'b1;
        end
      end
      if (waiting) begin
        if (!link_up) begin
          waiting <= 1'b0;
          reg_ack <= 1'b1;
          reg_err <= 1'b1;
        end else if (!link_busy) begin
          waiting   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_err   <= link_err;
          reg_rdata <= link_err ? 16'd0 : link_rdata;
        end else if (expired) begin
          waiting <= 1'b0;
          reg_ack <= 1'b1;
          reg_err <= 1'b1;
        end
      end
    end
  end

  // registers
  assign sticky_set   = {mclk_restarted, pclk_restarted, waiting & link_up & link_busy & expired, mclk_lost, pclk_lost};
  assign sticky_clear = (local_write && reg_addr[1:0] == 2'd1) ? reg_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky     <= '0;
      irq_enable <= '0;
      timeout    <= TIMEOUT_RESET;
      reg_irq    <= 1'b0;
    end else begin
      sticky  <= sticky_set | (sticky & ~sticky_clear);
      reg_irq <= |({sticky[4:3], pclk_error, sticky[2:0]} & irq_enable);
      if (local_write && reg_addr[1:0] == 2'd2) begin
        irq_enable <= reg_wdata[5:0];
      end
      if (local_write && reg_addr[1:0] == 2'd3) begin
        timeout <= reg_wdata;
      end
    end
  end

endmodule
