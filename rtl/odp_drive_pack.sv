module odp_drive_pack (
  input  logic        clk,
  input  logic        data_rst_n,
  input  logic        control_rst_n,
  input  logic        drive_valid,
  input  logic        drive_marker,
  input  logic        drive_row0,
  input  logic [39:0] drive,
  input  logic        out_ready,
  input  logic        out_full,
  output logic        out_push,
  output logic [41:0] out_data,
  output logic        fifo_overflow
);

  logic [39:0] packed_word;
  logic        packed_valid;
  logic        packed_marker;
  logic        packed_row0;

  always_ff @(posedge clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      packed_word <= '0;
      out_data <= '0;
    end else begin
      packed_word <= drive;
      out_data <= {packed_row0, packed_marker, packed_word};
    end
  end

  // after a reset or a drop of out_ready, words are discarded up to a row 0
  logic synced;
  logic pass;
  logic out_valid;

  assign pass = packed_valid && out_ready && (synced || packed_row0);

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      packed_valid <= 1'b0;
      packed_marker <= 1'b0;
      packed_row0 <= 1'b0;
      synced <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      packed_valid <= drive_valid;
      packed_marker <= drive_valid && drive_marker;
      packed_row0 <= drive_valid && drive_row0;
      if (!out_ready) begin
        synced <= 1'b0;
      end else if (pass) begin
        synced <= 1'b1;
      end
      out_valid <= pass;
    end
  end

  assign out_push = out_valid && !out_full;
  assign fifo_overflow = out_valid && out_full;

endmodule
