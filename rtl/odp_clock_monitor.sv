module odp_clock_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic activity,
  input  logic port_rst_n,
  output logic lost
);

  logic       activity_meta;
  logic       activity_sync;
  logic       activity_last;
  logic       port_rst_sync_n;
  logic       edge_seen;
  logic       ignore;
  logic       armed;
  logic [4:0] idle_count;

  // activity flop sampled through three flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_meta <= 1'b0;
      activity_sync <= 1'b0;
      activity_last <= 1'b0;
    end else begin
      activity_meta <= activity;
      activity_sync <= activity_meta;
      activity_last <= activity_sync;
    end
  end

  odp_sync_2ff u_port_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_rst_n),
    .q     (port_rst_sync_n)
  );

  assign edge_seen = activity_sync ^ activity_last;
  assign ignore    = ~port_rst_sync_n;

  // 32 cycles without an edge
  assign lost = armed & ~ignore & ~edge_seen & (idle_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      armed      <= 1'b1;
    end else begin
      if (edge_seen || ignore) begin
        idle_count <= '0;
      end else if (idle_count != 5'd31) begin
        idle_count <= idle_count + 5'd1;
      end
      if (edge_seen || ignore) begin
        armed <= 1'b1;
      end else if (lost) begin
        armed <= 1'b0;
      end
    end
  end

endmodule
