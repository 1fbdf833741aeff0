// Scan mode bypass

module wiq_scan_mux (
  input  logic scan_mode,
  input  logic functional,
  input  logic test,
  output logic out
);

  logic scan_mode_n;

  // The kit has no multiplexer cell. Each AND term of the AO22 takes scan_mode
  // or its inverse, so case analysis on scan_mode cuts the unused leg exactly.
  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_ao (
    .A1 (scan_mode_n),
    .A2 (functional),
    .B1 (scan_mode),
    .B2 (test),
    .Y  (out)
  );

endmodule
