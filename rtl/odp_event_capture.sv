module odp_event_capture (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic scan_mode,
  output logic dst_flag,
  output logic dst_event
);

  logic request;
  logic request_clear_n;
  logic capture;
  logic capture_set_n;
  logic ack_meta;
  logic ack_sync;
  logic ack_last;

  // request in the source domain, cleared by the acknowledge
  assign request_clear_n = src_rst_n & ~(ack_sync & ~scan_mode);

  always_ff @(posedge src_clk or negedge request_clear_n) begin
    if (!request_clear_n) begin
      request <= 1'b0;
    end else if (src_event) begin
      request <= 1'b1;
    end
  end

  // capture flop set without the destination clock
  assign capture_set_n = ~(request & ~scan_mode);

  always_ff @(posedge dst_clk or negedge capture_set_n) begin
    if (!capture_set_n) begin
      capture <= 1'b1;
    end else begin
      capture <= 1'b0;
    end
  end

  // acknowledge, kept out of every reset so that a request always clears
  always_ff @(posedge dst_clk) begin
    ack_meta <= capture;
    ack_sync <= ack_meta;
    ack_last <= ack_sync;
  end

  assign dst_flag  = capture & ~scan_mode;
  assign dst_event = ack_sync & ~ack_last;

endmodule
