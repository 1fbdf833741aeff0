// Vector row control

module wiq_vec_ctrl
  import wiq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_int,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       pwr_vec_iso,
  output logic       row_off,
  output logic       clamp_pass,
  output logic       row_rst,
  output logic [3:0] row_clk
);

  localparam int HOLD_BITS = $clog2(ROW_HOLD_CYCLES);
  localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'(ROW_HOLD_CYCLES - 1);

  logic                 iso_sync;
  logic                 row_hold_q;
  logic [HOLD_BITS-1:0] count_q;
  logic                 clamp_held;
  logic                 clamp_enable;
  logic                 row_rst_held;
  logic                 row_clk_run;
  logic                 row_clk_en;

  // synchronize the isolation request
  wiq_sync u_iso_sync (
    .clk (clk),
    .d   (pwr_vec_iso),
    .q   (iso_sync)
  );

  // hold the row in reset after core reset or isolation
  always_ff @(posedge clk) begin
    if (rst_int | iso_sync) begin
      row_hold_q <= 1'b1;
      count_q <= '0;
    end else if (row_hold_q) begin
      if (count_q == HOLD_LAST) begin
        row_hold_q <= 1'b0;
      end
      count_q <= count_q + 1'b1;
    end
  end

  assign row_off = iso_sync | row_hold_q;

  // The clamp takes the raw pwr_vec_iso so that it closes before the
  // synchronizer has seen the request and before the rail can drop.
  assign clamp_held = pwr_vec_iso | row_off;

  wiq_scan_mux u_clamp_bypass (
    .scan_mode  (scan_mode),
    .functional (clamp_held),
    .test       (pwr_vec_iso),
    .out        (clamp_enable)
  );

  assign clamp_pass = ~clamp_enable;

  // hold the row in reset while it is off, except in scan mode
  assign row_rst_held = rst_int | row_off;

  wiq_scan_mux u_row_rst_bypass (
    .scan_mode  (scan_mode),
    .functional (row_rst_held),
    .test       (rst_int),
    .out        (row_rst)
  );

  // gate the row clock, one gate per vector tile
  assign row_clk_run = ~iso_sync;

  wiq_scan_mux u_row_clk_bypass (
    .scan_mode  (scan_mode),
    .functional (row_clk_run),
    .test       (1'b1),
    .out        (row_clk_en)
  );

  wiq_clock_gate u_row_gate4 (
    .clk         (clk),
    .enable      (row_clk_en),
    .test_enable (scan_en),
    .gated_clk   (row_clk[0])
  );

  wiq_clock_gate u_row_gate5 (
    .clk         (clk),
    .enable      (row_clk_en),
    .test_enable (scan_en),
    .gated_clk   (row_clk[1])
  );

  wiq_clock_gate u_row_gate6 (
    .clk         (clk),
    .enable      (row_clk_en),
    .test_enable (scan_en),
    .gated_clk   (row_clk[2])
  );

  wiq_clock_gate u_row_gate7 (
    .clk         (clk),
    .enable      (row_clk_en),
    .test_enable (scan_en),
    .gated_clk   (row_clk[3])
  );

endmodule
