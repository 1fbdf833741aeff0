// Top scan shift

module scan_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // Both clock ports carry the shift clock
  wiq_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .disp_valid       ('0),
    .disp_src0_tag    ('0),
    .disp_src0_ready  ('0),
    .disp_src1_tag    ('0),
    .disp_src1_ready  ('0),
    .disp_dst_tag     ('0),
    .disp_payload_idx ('0),
    .disp_op_class    ('0),
    .cred_return      (),
    .cred_hold        (),
    .cred_vec_hold    (),
    .wk_valid         ('0),
    .wk_tag           ('0),
    .iss_valid        (),
    .iss_dst_tag      (),
    .iss_payload_idx  (),
    .iss_op_class     (),
    .reg_clk          (clk),
    .reg_rst_n        (1'b1),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_ack          (),
    .reg_rdata        (),
    .pwr_vec_iso      (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "scan_shift.svh"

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
      $display("scan: all %0d chains of wiq_top shift", chain_count);
      $display("PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $error("scan: watchdog");
    $display("FAIL");
    $finish;
  end
endmodule
