// Top reset from unknown state

module reset_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "top_harness.svh"

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;

  int scan_unknown = 0;
  logic [10:0] scan_unknown_bits = '0;
  int hold_low = -1;
  int vec_hold_low = -1;

  initial begin
    logic [31:0] id;
    int entries;
    bench = "reset";

    // Hold both resets with the clocks running
    $display("reset: rst_n low for %0d clk cycles, reg_rst_n low for 4 reg_clk cycles", RESET_CYCLES);
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
        @(negedge clk);

        // Internal reset acts from the third edge; the tiles follow one edge later
        if (cycle >= 4) begin
          check_outputs($sformatf("reset cycle %0d", cycle));
          if (cred_hold !== 1'b1 || cred_vec_hold !== 1'b1 || cred_return !== '0 || iss_valid !== '0) begin
            report($sformatf("reset cycle %0d: cred_hold %b cred_vec_hold %b cred_return %b iss_valid %b", cycle,
                             cred_hold, cred_vec_hold, cred_return, iss_valid));
          end
        end
      end
    join
    rst_n = 1'b1;

    // Idle after the reset and time the holds
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("idle cycle %0d", cycle));
      if (reg_ack !== 1'b0) report($sformatf("idle cycle %0d: reg_ack %b", cycle, reg_ack));
      if (iss_valid !== '0 || cred_return !== '0) report($sformatf("idle cycle %0d: activity with no op", cycle));
      if (hold_low < 0 && cred_hold === 1'b0) hold_low = cycle;
      if (vec_hold_low < 0 && cred_vec_hold === 1'b0) vec_hold_low = cycle;
      if (hold_low >= 0 && cred_hold !== 1'b0) report($sformatf("idle cycle %0d: cred_hold rises again", cycle));
      if (vec_hold_low >= 0 && cred_vec_hold !== 1'b0) begin
        report($sformatf("idle cycle %0d: cred_vec_hold rises again", cycle));
      end
      if ($isunknown(scan_out)) scan_unknown++;
      for (int chain = 0; chain < 11; chain++) scan_unknown_bits[chain] |= $isunknown(scan_out[chain]);
    end
    $display("reset: cred_hold low from cycle %0d and cred_vec_hold from cycle %0d after rst_n rose", hold_low,
             vec_hold_low);
    if (hold_low != 3) report($sformatf("cred_hold falls in cycle %0d after rst_n, expected 3", hold_low));
    if (vec_hold_low != 10) begin
      report($sformatf("cred_vec_hold falls in cycle %0d after rst_n, expected 10", vec_hold_low));
    end

    // Read ID while the clk side keeps being checked
    fork : read_id
      reg_access(1'b0, 8'h00, '0, id);
      forever begin
        @(negedge clk);
        check_outputs("register read");
      end
    join_any
    disable read_id;
    entries = id[7:0];
    $display("reset: ID reads %h (ENTRIES %0d)", id, entries);
    if (id[31:8] !== 24'h0c_10_08 || entries < 24 || entries > 40) report($sformatf("ID reads %h", id));
    repeat (4) begin
      @(negedge clk);
      check_outputs("after read");
      if ($isunknown(reg_rdata)) report("reg_rdata unknown after the first read");
    end

    // Report
    $display("reset: scan_out unknown in %0d of %0d idle cycles, on bits %b (not defined outside scan mode)",
             scan_unknown, IDLE_CYCLES, scan_unknown_bits);
    if (errors == 0) begin
      $display("reset: every output of wiq_top known after reset");
      $display("PASS");
    end else begin
      $display("reset: %0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $error("reset: watchdog");
    $display("FAIL");
    $finish;
  end
endmodule
