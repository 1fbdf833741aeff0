// Two-flop synchronizer wrapper

module wiq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_n;

  // Both stages hold the complement of their input, so two stages pass d unchanged.
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (meta_n)
  );

  DFFHQNx1_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (meta_n),
    .QN  (q)
  );

endmodule
