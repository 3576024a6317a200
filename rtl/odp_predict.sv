module odp_predict #(
  parameter int CARRY_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0][7:0]       back_table,
  input  logic [31:0][7:0]       front_table,
  input  logic [39:0]            drive_in,
  input  logic [39:0]            state_in,
  input  logic [CARRY_WIDTH-1:0] carry_in,
  output logic [39:0]            drive_out,
  output logic [39:0]            state_out,
  output logic [39:0]            predict_out,
  output logic [CARRY_WIDTH-1:0] carry_out
);

  // channel 3 is the back layer, channels 2 to 0 are R, G and B
  logic [39:0]            drive_a;
  logic [39:0]            state_a;
  logic [CARRY_WIDTH-1:0] carry_a;
  logic [39:0]            drive_b;
  logic [39:0]            state_b;
  logic [CARRY_WIDTH-1:0] carry_b;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [9:0]         drive;
    logic [9:0]         state;
    logic [31:0][7:0]   table_entries;
    logic [7:0]         rising;
    logic [7:0]         falling;
    logic [7:0]         fraction;
    logic signed [10:0] diff;
    logic [7:0]         fraction_a;
    logic signed [10:0] diff_a;
    logic signed [18:0] product;
    logic signed [10:0] moved_b;
    logic [7:0]         unused_fraction;
    logic signed [11:0] sum;
    logic [9:0]         predict;

    assign drive = drive_in[10*c +: 10];
    assign state = state_in[10*c +: 10];

    // stage a: table read and difference, the late comparison picks between
    // the two entries of the drive's segment
    assign table_entries = (c == 3) ? back_table : front_table;
    assign rising = table_entries[{drive[9:6], 1'b1}];
    assign falling = table_entries[{drive[9:6], 1'b0}];
    assign fraction = (drive >= state) ? rising : falling;
    assign diff = $signed({1'b0, drive}) - $signed({1'b0, state});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction_a <= '0;
        diff_a <= '0;
      end else begin
        fraction_a <= fraction;
        diff_a <= diff;
      end
    end

    // stage b: response product
    assign product = diff_a * $signed({1'b0, fraction_a});
    assign unused_fraction = product[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moved_b <= '0;
      end else begin
        moved_b <= product[18:8];
      end
    end

    // stage c: predicted transmittance
    assign sum = $signed({2'b00, state_b[10*c +: 10]}) + $signed({moved_b[10], moved_b});

    logic [9:0] raised;

    assign raised = sum[11] ? 10'd0 : sum[9:0];
    assign predict = (!sum[11] && sum[10]) ? 10'd1023 : raised;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        predict_out[10*c +: 10] <= '0;
      end else begin
        predict_out[10*c +: 10] <= predict;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_a <= '0;
      state_a <= '0;
      carry_a <= '0;
      drive_b <= '0;
      state_b <= '0;
      carry_b <= '0;
      drive_out <= '0;
      state_out <= '0;
      carry_out <= '0;
    end else begin
      drive_a <= drive_in;
      state_a <= state_in;
      carry_a <= carry_in;
      drive_b <= drive_a;
      state_b <= state_a;
      carry_b <= carry_a;
      drive_out <= drive_b;
      state_out <= state_b;
      carry_out <= carry_b;
    end
  end

endmodule
