// Tile reset from unknown state

module reset_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic wr_valid = 1'b0;
  logic [9:0] wr_dst_tag = '0;
  logic [8:0] wr_payload_idx = '0;
  logic [2:0] wr_op_class = '0;
  logic [3:0] wr_group = '0;
  logic iss_valid;
  logic [9:0] iss_dst_tag;
  logic [8:0] iss_payload_idx;
  logic [2:0] iss_op_class;
  logic rpt_valid;
  logic [3:0] rpt_group;
  logic [3:0] scan_out;

  wiq_tile dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .wr_valid        (wr_valid),
    .wr_src0_tag     (10'd1),
    .wr_src0_ready   (1'b1),
    .wr_src1_tag     (10'd2),
    .wr_src1_ready   (1'b1),
    .wr_dst_tag      (wr_dst_tag),
    .wr_payload_idx  (wr_payload_idx),
    .wr_op_class     (wr_op_class),
    .wr_group        (wr_group),
    .wk_valid        (12'b0),
    .wk_tag          (120'b0),
    .age_upper       (120'b0),
    .iss_valid       (iss_valid),
    .iss_dst_tag     (iss_dst_tag),
    .iss_payload_idx (iss_payload_idx),
    .iss_op_class    (iss_op_class),
    .rpt_valid       (rpt_valid),
    .rpt_group       (rpt_group)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int scan_unknown = 0;

  // Count an error, printing the first few
  function automatic void report(input string text);
    errors++;
    if (errors <= 10) $error("reset: %s", text);
  endfunction

  // Check every output once a cycle, before the next edge
  task automatic check_outputs(input string phase, input bit expect_idle);
    if ($isunknown({iss_valid, rpt_valid, rpt_group})) begin
      report($sformatf("%s: control output unknown: iss_valid %b rpt_valid %b rpt_group %b", phase, iss_valid,
                       rpt_valid, rpt_group));
    end
    if ($isunknown({iss_dst_tag, iss_payload_idx, iss_op_class})) begin
      report($sformatf("%s: issue fields unknown: %h %h %h", phase, iss_dst_tag, iss_payload_idx, iss_op_class));
    end
    if (iss_valid !== 1'b1 && {iss_dst_tag, iss_payload_idx, iss_op_class} !== '0) begin
      report($sformatf("%s: issue fields not zero while iss_valid is low", phase));
    end
    if (expect_idle && (iss_valid !== 1'b0 || rpt_valid !== 1'b0)) begin
      report($sformatf("%s: iss_valid %b rpt_valid %b with no op held", phase, iss_valid, rpt_valid));
    end
    if ($isunknown(scan_out)) scan_unknown++;
  endtask

  initial begin
    int waited;

    // Hold the reset with the clock running, then check its last cycles
    $display("reset: rst high for %0d cycles from unknown state", RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 3) check_outputs($sformatf("reset cycle %0d", cycle), 1);
    end
    rst = 1'b0;

    // Idle after the reset
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("idle cycle %0d", cycle), 1);
    end
    $display("reset: %0d idle cycles checked, %0d errors", IDLE_CYCLES, errors);

    // Write one op and see it issue with its own fields
    wr_valid = 1'b1;
    wr_dst_tag = 10'h2a5;
    wr_payload_idx = 9'h13c;
    wr_op_class = 3'd5;
    wr_group = 4'd9;
    @(negedge clk);
    wr_valid = 1'b0;
    wr_dst_tag = '0;
    wr_payload_idx = '0;
    wr_op_class = '0;
    wr_group = '0;
    waited = 0;
    while (iss_valid !== 1'b1 && waited < 8) begin
      check_outputs($sformatf("issue wait %0d", waited), 0);
      @(negedge clk);
      waited++;
    end
    if (iss_valid !== 1'b1 || iss_dst_tag !== 10'h2a5 || iss_payload_idx !== 9'h13c || iss_op_class !== 3'd5) begin
      report($sformatf("written op not issued: iss_valid %b fields %h %h %h", iss_valid, iss_dst_tag,
                       iss_payload_idx, iss_op_class));
    end else begin
      $display("reset: written op issued %0d cycles after its write", waited + 1);
    end
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("after issue %0d", cycle), 1);
    end

    // Report
    $display("reset: scan_out unknown in %0d functional cycles (not defined outside scan mode)", scan_unknown);
    if (errors == 0) begin
      $display("reset: every output of wiq_tile known after reset");
      $display("PASS");
    end else begin
      $display("reset: %0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #10us;
    $error("reset: watchdog");
    $display("FAIL");
    $finish;
  end
endmodule
