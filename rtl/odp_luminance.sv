module odp_luminance (
  input  logic [29:0] rgb,
  output logic [9:0]  luma
);

  logic [13:0] red;
  logic [13:0] green;
  logic [13:0] blue;
  logic [13:0] sum;

  assign red = {2'b00, rgb[29:20], 2'b00} + {4'b0000, rgb[29:20]};
  assign green = {1'b0, rgb[19:10], 3'b000} + {4'b0000, rgb[19:10]};
  assign blue = {3'b000, rgb[9:0], 1'b0};
  assign sum = red + green + blue;
  assign luma = sum[13:4];

  logic [3:0] unused_fraction;

  assign unused_fraction = sum[3:0];

endmodule
