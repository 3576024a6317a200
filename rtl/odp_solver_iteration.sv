module odp_solver_iteration #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0][7:0]     back_table,
  input  logic [31:0][7:0]     front_table,
  input  logic [7:0]           gain_back,
  input  logic [7:0]           gain_front,
  input  logic [9:0]           back_min,
  input  logic [9:0]           back_max,
  input  logic [9:0]           front_min,
  input  logic [9:0]           front_max,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic [39:0]          target_in,
  input  logic [39:0]          state_in,
  input  logic [39:0]          drive_in,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic [39:0]          target_out,
  output logic [39:0]          state_out,
  output logic [39:0]          drive_out
);

  // channel 3 is the back layer, channels 2 to 0 are R, G and B
  logic [TAG_WIDTH-1:0] tag_c;
  logic [39:0]          target_c;
  logic [39:0]          state_c;
  logic [39:0]          drive_c;
  logic [39:0]          predict_c;

  logic [TAG_WIDTH-1:0] tag_d;
  logic [39:0]          target_d;
  logic [39:0]          state_d;
  logic [39:0]          drive_d;
  logic [29:0]          product_d;
  logic signed [10:0]   error_back_d;

  logic [TAG_WIDTH-1:0] tag_e;
  logic [39:0]          target_e;
  logic [39:0]          state_e;
  logic [39:0]          drive_e;
  logic [43:0]          error_e;

  logic [TAG_WIDTH-1:0] tag_f;
  logic [39:0]          target_f;
  logic [39:0]          state_f;
  logic [39:0]          drive_f;
  logic [51:0]          correction_f;

  // stages a to c
  odp_predict #(
    .CARRY_WIDTH (TAG_WIDTH + 40)
  ) u_predict (
    .clk         (clk),
    .rst_n       (rst_n),
    .back_table  (back_table),
    .front_table (front_table),
    .drive_in    (drive_in),
    .state_in    (state_in),
    .carry_in    ({tag_in, target_in}),
    .drive_out   (drive_c),
    .state_out   (state_c),
    .predict_out (predict_c),
    .carry_out   ({tag_c, target_c})
  );

  // stage d: front products and back error
  logic [19:0] product_r;
  logic [19:0] product_g;
  logic [19:0] product_b;

  assign product_r = predict_c[39:30] * predict_c[29:20];
  assign product_g = predict_c[39:30] * predict_c[19:10];
  assign product_b = predict_c[39:30] * predict_c[9:0];

  logic [29:0] unused_product;

  assign unused_product = {product_r[9:0], product_g[9:0], product_b[9:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_d <= '0;
      target_d <= '0;
      state_d <= '0;
      drive_d <= '0;
      product_d <= '0;
      error_back_d <= '0;
    end else begin
      tag_d <= tag_c;
      target_d <= target_c;
      state_d <= state_c;
      drive_d <= drive_c;
      product_d <= {product_r[19:10], product_g[19:10], product_b[19:10]};
      error_back_d <= $signed({1'b0, target_c[39:30]}) - $signed({1'b0, predict_c[39:30]});
    end
  end

  // stage e: front errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_e <= '0;
      target_e <= '0;
      state_e <= '0;
      drive_e <= '0;
      error_e <= '0;
    end else begin
      tag_e <= tag_d;
      target_e <= target_d;
      state_e <= state_d;
      drive_e <= drive_d;
      error_e[43:33] <= error_back_d;
      error_e[32:22] <= $signed({1'b0, target_d[29:20]}) - $signed({1'b0, product_d[29:20]});
      error_e[21:11] <= $signed({1'b0, target_d[19:10]}) - $signed({1'b0, product_d[19:10]});
      error_e[10:0] <= $signed({1'b0, target_d[9:0]}) - $signed({1'b0, product_d[9:0]});
    end
  end

  // stage f: gain products
  logic signed [18:0] correction [4];

  for (genvar c = 0; c < 4; c++) begin : g_gain
    logic [7:0] gain;

    assign gain = (c == 3) ? gain_back : gain_front;
    assign correction[c] = $signed(error_e[11*c +: 11]) * $signed({1'b0, gain});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_f <= '0;
      target_f <= '0;
      state_f <= '0;
      drive_f <= '0;
      correction_f <= '0;
    end else begin
      tag_f <= tag_e;
      target_f <= target_e;
      state_f <= state_e;
      drive_f <= drive_e;
      correction_f <= {correction[3][18:6], correction[2][18:6], correction[1][18:6], correction[0][18:6]};
    end
  end

  // stage g: drive update and clamp
  logic [39:0] drive_g;

  for (genvar c = 0; c < 4; c++) begin : g_update
    logic [9:0]         limit_low;
    logic [9:0]         limit_high;
    logic signed [13:0] sum;
    logic signed [13:0] raised;
    logic [9:0]         drive;

    assign limit_low = (c == 3) ? back_min : front_min;
    assign limit_high = (c == 3) ? back_max : front_max;
    assign sum = $signed({4'b0000, drive_f[10*c +: 10]}) + $signed(correction_f[13*c +: 13]);
    assign raised = (sum < $signed({4'b0000, limit_low})) ? $signed({4'b0000, limit_low}) : sum;
    assign drive = (raised > $signed({4'b0000, limit_high})) ? limit_high : raised[9:0];
    assign drive_g[10*c +: 10] = drive;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_out <= '0;
      target_out <= '0;
      state_out <= '0;
      drive_out <= '0;
    end else begin
      tag_out <= tag_f;
      target_out <= target_f;
      state_out <= state_f;
      drive_out <= drive_g;
    end
  end

endmodule
