module odp_solver #(
  parameter int SOLVER_ITERATIONS = 2,
  parameter int TAG_WIDTH = 1
) (
  input  logic                         clk,
  input  logic [SOLVER_ITERATIONS-1:0] rst_n,
  input  logic [31:0][7:0]             back_table,
  input  logic [31:0][7:0]             front_table,
  input  logic [7:0]                   gain_back,
  input  logic [7:0]                   gain_front,
  input  logic [9:0]                   back_min,
  input  logic [9:0]                   back_max,
  input  logic [9:0]                   front_min,
  input  logic [9:0]                   front_max,
  input  logic [TAG_WIDTH-1:0]         tag_in,
  input  logic [39:0]                  target_in,
  input  logic [39:0]                  fetched_state,
  input  logic                         fetched_valid,
  output logic [TAG_WIDTH-1:0]         drive_tag,
  output logic [39:0]                  drive,
  output logic [TAG_WIDTH-1:0]         predict_tag,
  output logic [39:0]                  predict
);

  logic [TAG_WIDTH-1:0] tag    [SOLVER_ITERATIONS+1];
  logic [39:0]          target [SOLVER_ITERATIONS+1];
  logic [39:0]          state  [SOLVER_ITERATIONS+1];
  logic [39:0]          drives [SOLVER_ITERATIONS+1];

  // settled state is the target, and the drive starts at the target
  assign tag[0] = tag_in;
  assign target[0] = target_in;
  assign state[0] = fetched_valid ? fetched_state : target_in;
  assign drives[0] = target_in;

  for (genvar i = 0; i < SOLVER_ITERATIONS; i++) begin : g_iteration
    odp_solver_iteration #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_iteration (
      .clk         (clk),
      .rst_n       (rst_n[i]),
      .back_table  (back_table),
      .front_table (front_table),
      .gain_back   (gain_back),
      .gain_front  (gain_front),
      .back_min    (back_min),
      .back_max    (back_max),
      .front_min   (front_min),
      .front_max   (front_max),
      .tag_in      (tag[i]),
      .target_in   (target[i]),
      .state_in    (state[i]),
      .drive_in    (drives[i]),
      .tag_out     (tag[i+1]),
      .target_out  (target[i+1]),
      .state_out   (state[i+1]),
      .drive_out   (drives[i+1])
    );
  end

  assign drive_tag = tag[SOLVER_ITERATIONS];
  assign drive = drives[SOLVER_ITERATIONS];

  // final prediction from the output drives
  logic [39:0] unused_drive;
  logic [39:0] unused_state;

  odp_predict #(
    .CARRY_WIDTH (TAG_WIDTH)
  ) u_final (
    .clk         (clk),
    .rst_n       (rst_n[SOLVER_ITERATIONS-1]),
    .back_table  (back_table),
    .front_table (front_table),
    .drive_in    (drives[SOLVER_ITERATIONS]),
    .state_in    (state[SOLVER_ITERATIONS]),
    .carry_in    (tag[SOLVER_ITERATIONS]),
    .drive_out   (unused_drive),
    .state_out   (unused_state),
    .predict_out (predict),
    .carry_out   (predict_tag)
  );

endmodule
