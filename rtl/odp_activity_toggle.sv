module odp_activity_toggle (
  input  logic clk,
  input  logic rst_n,
  output logic activity
);

  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      activity <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        activity <= ~activity;
      end
    end
  end

endmodule
