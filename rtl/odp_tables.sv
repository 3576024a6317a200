module odp_tables (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write_enable,
  input  logic [5:0]      write_index,
  input  logic [7:0]      write_data,
  output logic [31:0][7:0] back_table,
  output logic [31:0][7:0] front_table
);

  // entries 0 to 31 are the back table, 32 to 63 the front table
  logic [63:0][7:0] entry;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] value;

    // the gate stays open during reset, so the entry also resets where a
    // simulator or a random power-up state gives the reset no falling edge
    odp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable && (write_index == 6'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd128;
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  assign back_table = entry[31:0];
  assign front_table = entry[63:32];

endmodule
