module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (1'b1),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (meta),
    .Q       (synced)
  );

  // scan controls the reset straight from the pin
  sg13g2_mux2_1 u_bypass (
    .A0 (synced),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
