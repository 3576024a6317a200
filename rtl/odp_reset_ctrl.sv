module odp_reset_ctrl #(
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              raw_rst_n,
  input  logic              scan_mode,
  output logic              sync_rst_n,
  output logic              released,
  output logic              release_rst_n,
  output logic [STAGES-1:0] stage_rst_n
);

  logic [8:0]        count;
  logic              release_q;
  logic [STAGES-1:0] stage_q;

  odp_reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (sync_rst_n)
  );

  // 256 clean cycles
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      count <= '0;
    end else if (!count[8]) begin
      count <= count + 9'd1;
    end
  end

  // release flop
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= count[8];
    end
  end

  // one stage flop per region, each kept as a cell of its own, because the flops share their input
  // and flat synthesis would otherwise merge them into one flop that drives every region
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    (* keep *)
    always_ff @(posedge clk or negedge sync_rst_n) begin
      if (!sync_rst_n) begin
        stage_q[s] <= 1'b0;
      end else begin
        stage_q[s] <= release_q;
      end
    end
  end

  // scanned flops must not reset logic during shift
  assign released      = release_q;
  assign release_rst_n = release_q | scan_mode;
  assign stage_rst_n   = stage_q | {STAGES{scan_mode}};

endmodule
