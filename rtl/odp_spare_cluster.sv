module odp_spare_cluster #(
  parameter bit CONTROL = 1'b0
) (
  input logic scan_mode
);

  logic [2:0] low;
  logic      high;

  // Spare cells for changes made on metal alone. Every input is tied low, every output left open,
  // and the flops sit in reset with a stopped clock.
  sg13g2_tielo u_tie_low_0 (
    .L_LO (low[0])
  );

  sg13g2_tielo u_tie_low_1 (
    .L_LO (low[1])
  );

  sg13g2_tielo u_tie_low_2 (
    .L_LO (low[2])
  );

  sg13g2_nand2_1 u_nand2 (
    .A (low[0]),
    .B (low[0]),
    .Y ()
  );

  sg13g2_and2_1 u_and2 (
    .A (low[0]),
    .B (low[0]),
    .X ()
  );

  sg13g2_nor2_1 u_nor2 (
    .A (low[0]),
    .B (low[0]),
    .Y ()
  );

  sg13g2_or2_1 u_or2 (
    .A (low[0]),
    .B (low[1]),
    .X ()
  );

  sg13g2_inv_1 u_inv (
    .A (low[1]),
    .Y ()
  );

  sg13g2_a21oi_1 u_aoi (
    .A1 (low[1]),
    .A2 (low[1]),
    .B1 (low[1]),
    .Y  ()
  );

  sg13g2_mux2_1 u_mux (
    .A0 (low[1]),
    .A1 (low[1]),
    .S  (low[2]),
    .X  ()
  );

  sg13g2_buf_1 u_buf_small (
    .A (low[2]),
    .X ()
  );

  sg13g2_buf_4 u_buf_large (
    .A (low[2]),
    .X ()
  );

  sg13g2_dfrbpq_1 u_flop_0 (
    .CLK     (low[2]),
    .D       (low[2]),
    .RESET_B (low[2]),
    .Q       ()
  );

  // a constant one and the scan hold for a change's asynchronous resets
  sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  sg13g2_buf_1 u_scan_mode (
    .A (scan_mode),
    .X ()
  );

  // registers and gates for control logic
  if (CONTROL) begin : g_control
    logic [4:0] control_low;

    sg13g2_tielo u_tie_low_0 (
      .L_LO (control_low[0])
    );

    sg13g2_tielo u_tie_low_1 (
      .L_LO (control_low[1])
    );

    sg13g2_tielo u_tie_low_2 (
      .L_LO (control_low[2])
    );

    sg13g2_tielo u_tie_low_3 (
      .L_LO (control_low[3])
    );

    sg13g2_tielo u_tie_low_4 (
      .L_LO (control_low[4])
    );

    sg13g2_nand2_1 u_nand2 (
      .A (control_low[0]),
      .B (control_low[0]),
      .Y ()
    );

    sg13g2_nor2_1 u_nor2 (
      .A (control_low[0]),
      .B (control_low[0]),
      .Y ()
    );

    sg13g2_inv_1 u_inv_0 (
      .A (control_low[0]),
      .Y ()
    );

    sg13g2_inv_1 u_inv_1 (
      .A (control_low[0]),
      .Y ()
    );

    sg13g2_o21ai_1 u_oai (
      .A1 (control_low[1]),
      .A2 (control_low[1]),
      .B1 (control_low[1]),
      .Y  ()
    );

    sg13g2_a21oi_1 u_aoi (
      .A1 (control_low[1]),
      .A2 (control_low[1]),
      .B1 (control_low[1]),
      .Y  ()
    );

    sg13g2_mux2_1 u_mux (
      .A0 (control_low[2]),
      .A1 (control_low[2]),
      .S  (control_low[2]),
      .X  ()
    );

    sg13g2_dfrbpq_1 u_flop_0 (
      .CLK     (control_low[2]),
      .D       (control_low[2]),
      .RESET_B (control_low[2]),
      .Q       ()
    );

    sg13g2_dfrbpq_1 u_flop_1 (
      .CLK     (control_low[3]),
      .D       (control_low[3]),
      .RESET_B (control_low[3]),
      .Q       ()
    );

    sg13g2_dfrbpq_1 u_flop_2 (
      .CLK     (control_low[3]),
      .D       (control_low[3]),
      .RESET_B (control_low[3]),
      .Q       ()
    );

    sg13g2_dfrbp_1 u_flop_3 (
      .CLK     (control_low[4]),
      .D       (control_low[4]),
      .RESET_B (control_low[4]),
      .Q       (),
      .Q_N     ()
    );

    sg13g2_dfrbp_1 u_flop_4 (
      .CLK     (control_low[4]),
      .D       (control_low[4]),
      .RESET_B (control_low[4]),
      .Q       (),
      .Q_N     ()
    );
  end

endmodule
