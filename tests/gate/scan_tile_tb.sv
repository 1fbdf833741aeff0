// Tile scan shift

module scan_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  wiq_tile dut (
    .clk             (clk),
    .rst             (1'b0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .wr_valid        (1'b0),
    .wr_src0_tag     ('0),
    .wr_src0_ready   (1'b0),
    .wr_src1_tag     ('0),
    .wr_src1_ready   (1'b0),
    .wr_dst_tag      ('0),
    .wr_payload_idx  ('0),
    .wr_op_class     ('0),
    .wr_group        ('0),
    .wk_valid        ('0),
    .wk_tag          ('0),
    .age_upper       ('0),
    .iss_valid       (),
    .iss_dst_tag     (),
    .iss_payload_idx (),
    .iss_op_class    (),
    .rpt_valid       (),
    .rpt_group       ()
  );

  `include "scan_shift.svh"

  // Shift clock of the shift mode
  always #5 clk = ~clk;

  initial begin
    int failed;
    if (!read_chains($bits(scan_out))) begin
      $display("FAIL");
      $finish;
    end
    shift_chains(256, failed);
    if (failed != 0) begin
      $error("scan: %0d of %0d chains failed", failed, chain_count);
      $display("FAIL");
    end else begin
      $display("scan: all %0d chains of wiq_tile shift", chain_count);
      $display("PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $error("scan: watchdog");
    $display("FAIL");
    $finish;
  end
endmodule
