// Vector row off and on

module offon_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "top_harness.svh"
  `include "offon_net.svh"

  localparam int TRAFFIC_CYCLES = 400;
  localparam int OFF_CYCLES = 200;
  localparam int DROP_CYCLES = 20;
  localparam int LOW_LIMIT = 24;
  localparam int MIN_ISSUES = 20;
  localparam logic [10:0] ALWAYS_ON_CHAINS = 11'b111_0000_1111;

  // Rename's view of the block
  int entries = 0;
  int credits [BANKS];
  bit enabled [BANKS];
  bit send_drops = 1'b0;
  bit hold_last = 1'b1;
  bit vec_hold_last = 1'b1;
  bit running = 1'b0;
  bit checking = 1'b0;
  int cycle = 0;
  int next_tag = 0;
  int next_wake = 0;
  int drops_sent = 0;
  int scan_unknown_cycles = 0;
  string phase = "reset";

  // Ops held by the block, by bank and destination tag, as {payload_idx, op_class}
  logic [11:0] expected [BANKS][int];
  int sent [BANKS];
  int issued [BANKS];
  int issued_after_on [BANKS];
  bit row_back = 1'b0;
  bit rail_is_down = 1'b0;

  // Off window and its figures
  string bad = "";
  bit off_phase = 1'b0;
  bit tiles_off = 1'b0;
  bit counting_resets = 1'b0;
  logic [10:0] scan_excused = '0;
  int edges = 0;
  int fall_edge = -1;
  int first_issue [BANKS];
  int row_resets [BANKS];
  int rail_cycles = 0;
  int iso_cycles = 0;
  int clamp_cycles = 0;
  int output_samples = 0;
  int unknown_outputs = 0;
  int unknown_registers = 0;
  int open_clamp_samples = 0;

  // Wakeups waiting for their cycle
  typedef struct {
    int cycle;
    logic [9:0] tag;
  } wake_t;
  wake_t wakes [$];

  // Drop the rail: outputs and state of tiles 4 to 7 go unknown
  task automatic rail_down;
    int known;
    force_rail_outputs();
    tiles_off = 1'b1;
    if (bad == "clamp_open") force_clamp_enables();

    // Clock every flop once with its outputs forced unknown, so that the state itself is lost.
    // The pulse takes 0.1 ns and must end before the next clk edge.
    force_rail_state();
    force dut.u_tile4.clk = 1'b1;
    force dut.u_tile5.clk = 1'b1;
    force dut.u_tile6.clk = 1'b1;
    force dut.u_tile7.clk = 1'b1;
    #0.05;
    force dut.u_tile4.clk = 1'b0;
    force dut.u_tile5.clk = 1'b0;
    force dut.u_tile6.clk = 1'b0;
    force dut.u_tile7.clk = 1'b0;
    #0.05;
    release dut.u_tile4.clk;
    release dut.u_tile5.clk;
    release dut.u_tile6.clk;
    release dut.u_tile7.clk;
    release_rail_state();
    known = rail_known_outputs();
    $display("offon: rail down at %.3f ns, %0d of %0d outputs and %0d of %0d flops of u_tile4 to u_tile7 unknown",
             $realtime, RAIL_OUTPUTS - known, RAIL_OUTPUTS, rail_unknown_flops(), RAIL_FLOPS);
    if (known != 0) report($sformatf("%0d outputs of u_tile4 to u_tile7 known with the rail down", known));
    if (bad == "clamp_open") begin
      string first = "";
      $display("offon: bad input clamp_open: enables of %0d clamp cells held high, %0d clamp outputs not zero",
               CLAMP_CELLS, open_clamps(first));
    end
  endtask

  task automatic rail_up;
    rail_is_down = 1'b0;
    release_rail_outputs();
    tiles_off = 1'b0;
    if (bad == "clamp_open") release_clamp_enables();
    $display("offon: rail up, tile outputs released, %0d flops of u_tile4 to u_tile7 unknown", rail_unknown_flops());
  endtask

  // The clamp is pwr_vec_iso or row_off, and row_off is shown on cred_vec_hold
  function automatic bit clamp_closed;
    return off_phase && (pwr_vec_iso === 1'b1 || cred_vec_hold === 1'b1);
  endfunction

  // Check every block output while the clamps are closed
  function automatic void check_clamped_outputs(input string when);
    logic [10:0] scan_unknown;
    bit unknown = $isunknown({cred_hold, cred_vec_hold, cred_return, iss_valid, iss_dst_tag, iss_payload_idx,
                              iss_op_class, reg_ack, reg_rdata});
    for (int index = 0; index < 11; index++) scan_unknown[index] = $isunknown(scan_out[index]);
    output_samples++;
    if (unknown || (scan_unknown & ~scan_excused) != '0) begin
      string values = $sformatf("iss_valid %b cred_return %b reg_rdata %h scan_out %b", iss_valid, cred_return,
                                reg_rdata, scan_out);
      unknown_outputs++;
      report($sformatf("%s, %s: output unknown with the clamps closed: %s", phase, when, values));
    end
    if ({iss_valid[7:4], iss_dst_tag[79:40], iss_payload_idx[71:36], iss_op_class[23:12], scan_out[7:4]} !== '0) begin
      report($sformatf("%s, %s: clamped outputs not zero: iss_valid %b scan_out %b", phase, when, iss_valid[7:4],
                       scan_out[7:4]));
    end
  endfunction

  // Recheck the outputs whenever one changes, once the change has settled
  always @(cred_hold, cred_vec_hold, cred_return, iss_valid, iss_dst_tag, iss_payload_idx, iss_op_class, reg_ack,
           reg_rdata, scan_out) begin
    if (clamp_closed()) begin
      #0.001;
      if (clamp_closed()) check_clamped_outputs("between edges");
    end
  end

  // Count the row clock edges that see the row reset
  always @(posedge dut.u_tile4.clk) if (counting_resets && dut.u_tile4.rst === 1'b1) row_resets[4]++;
  always @(posedge dut.u_tile5.clk) if (counting_resets && dut.u_tile5.rst === 1'b1) row_resets[5]++;
  always @(posedge dut.u_tile6.clk) if (counting_resets && dut.u_tile6.rst === 1'b1) row_resets[6]++;
  always @(posedge dut.u_tile7.clk) if (counting_resets && dut.u_tile7.rst === 1'b1) row_resets[7]++;

  always @(posedge clk) edges++;

  // Check the cycle's outputs, the top's flops and the issued ops
  task automatic observe;
    string first = "";
    int unknown;
    check_outputs(phase);
    unknown = top_unknown_registers(first);
    if (unknown != 0) report($sformatf("%s: %0d registers of wiq_top unknown, such as %s", phase, unknown, first));

    // Count the off window and check it
    if (clamp_closed()) begin
      int open;
      clamp_cycles++;
      if (pwr_vec_iso === 1'b1) iso_cycles++;
      if (tiles_off) rail_cycles++;
      if (unknown != 0) unknown_registers++;
      check_clamped_outputs("cycle");
      first = "";
      open = open_clamps(first);
      if (open != 0) begin
        open_clamp_samples++;
        report($sformatf("%s: %0d clamp outputs not zero, such as %s", phase, open, first));
      end
    end
    if (rail_is_down && cred_vec_hold !== 1'b1) report($sformatf("%s: cred_vec_hold low with the rail down", phase));
    if ($isunknown(scan_out)) scan_unknown_cycles++;

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [9:0] tag = iss_dst_tag[10*bank +: 10];
      logic [11:0] fields = {iss_payload_idx[9*bank +: 9], iss_op_class[3*bank +: 3]};
      if (iss_valid[bank] === 1'b1) begin
        if (!expected[bank].exists(tag)) begin
          report($sformatf("%s: bank %0d issues tag %h, which it does not hold", phase, bank, tag));
        end else begin
          if (expected[bank][tag] !== fields) begin
            report($sformatf("%s: bank %0d tag %h issues fields %h, expected %h", phase, bank, tag, fields,
                             expected[bank][tag]));
          end
          expected[bank].delete(tag);
        end
        issued[bank]++;
        if (row_back) issued_after_on[bank]++;
        if (fall_edge >= 0 && first_issue[bank] < 0) first_issue[bank] = edges - fall_edge;
      end
      if (cred_return[bank] === 1'b1) begin
        credits[bank]++;
        if (credits[bank] > entries) report($sformatf("%s: bank %0d returns more credits than ENTRIES", phase, bank));
      end
    end
  endtask

  // Act as rename for the coming edge
  task automatic dispatch;
    logic [11:0] wake_valid = '0;
    logic [119:0] wake_tag = '0;
    int bus = 0;

    disp_valid = '0;
    disp_src1_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit vector = bank >= 4;
      bit allowed = credits[bank] > 0 && !hold_last && !(vector && vec_hold_last);
      bit dropped = send_drops && vector && credits[bank] > 0 && !hold_last && cred_vec_hold === 1'b1;
      if ((enabled[bank] && allowed || dropped) && $urandom_range(0, 99) < 70) begin
        logic [9:0] tag = 10'(next_tag);
        logic [8:0] payload = 9'($urandom);
        logic [2:0] op_class = 3'($urandom);
        bit waits = $urandom_range(0, 3) == 0;
        next_tag++;
        if (expected[bank].exists(tag)) report($sformatf("bank %0d still holds tag %h", bank, tag));
        disp_valid[bank] = 1'b1;
        disp_dst_tag[10*bank +: 10] = tag;
        disp_payload_idx[9*bank +: 9] = payload;
        disp_op_class[3*bank +: 3] = op_class;
        disp_src0_tag[10*bank +: 10] = 10'($urandom);
        disp_src0_ready[bank] = 1'b1;
        disp_src1_tag[10*bank +: 10] = 10'($urandom);
        disp_src1_ready[bank] = 1'b1;

        // Leave some second sources to a later wakeup
        if (waits && !dropped) begin
          logic [9:0] wake = 10'(next_wake);
          next_wake++;
          disp_src1_tag[10*bank +: 10] = wake;
          disp_src1_ready[bank] = 1'b0;
          wakes.push_back('{cycle + $urandom_range(0, 5), wake});
        end
        credits[bank]--;
        sent[bank]++;
        if (dropped) begin
          drops_sent++;
        end else begin
          expected[bank][tag] = {payload, op_class};
        end
      end
    end

    // Broadcast the wakeups that are due, up to one a bus
    for (int index = wakes.size() - 1; index >= 0; index--) begin
      if (wakes[index].cycle <= cycle && bus < 12) begin
        wake_valid[bus] = 1'b1;
        wake_tag[10*bus +: 10] = wakes[index].tag;
        bus++;
        wakes.delete(index);
      end
    end
    wk_valid = wake_valid;
    wk_tag = wake_tag;
  endtask

  // One step a cycle, half a period before the edge
  always @(negedge clk) begin
    if (running) begin
      if (checking) observe();
      dispatch();
      hold_last = cred_hold;
      vec_hold_last = cred_vec_hold;
      cycle++;
    end
  end

  function automatic bit drained(input int first, input int last);
    for (int bank = first; bank <= last; bank++) begin
      if (credits[bank] != entries || expected[bank].size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained(input int first, input int last, input int limit);
    int waited = 0;
    while (!drained(first, last) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!drained(first, last)) begin
      report($sformatf("%s: banks %0d to %0d not drained after %0d cycles", phase, first, last, limit));
      for (int bank = first; bank <= last; bank++) begin
        $display("offon:   bank %0d: %0d credits, %0d ops held", bank, credits[bank], expected[bank].size());
      end
    end else begin
      $display("offon: %s: banks %0d to %0d drained in %0d cycles", phase, first, last, waited);
    end
  endtask

  function automatic string bank_list(input int values [BANKS], input int first, input int last);
    string line = "";
    for (int bank = first; bank <= last; bank++) line = {line, $sformatf(" %0d", values[bank])};
    return line;
  endfunction

  // Print the figures and the verdict
  task automatic finish_run;
    string line;
    show_counts("end");
    line = $sformatf("%0d checked, %0d with the clamps closed, %0d with pwr_vec_iso high", cycle, clamp_cycles,
                     iso_cycles);
    $display("offon: cycles: %s, %0d with the tile outputs forced unknown", line, rail_cycles);
    if (row_back) begin
      $display("offon: cycles from pwr_vec_iso falling to the first issue, banks 4 to 7:%s",
               bank_list(first_issue, 4, 7));
      $display("offon: ops issued after the row came back, banks 0 to 7:%s", bank_list(issued_after_on, 0, 7));
    end
    line = $sformatf("%0d output samples checked, %0d unknown, %0d cycles with registers of wiq_top unknown",
                     output_samples, unknown_outputs, unknown_registers);
    $display("offon: while the clamps were closed: %s, %0d cycles with clamp outputs not zero", line,
             open_clamp_samples);
    $display("offon: scan_out unknown in %0d of %0d cycles (not defined outside scan mode)", scan_unknown_cycles,
             cycle);
    if (errors == 0) begin
      $display("offon: no unknown value left the clamps, and all eight banks issue after the row came back");
      $display("PASS");
    end else begin
      $display("offon: %0d errors", errors);
      $display("FAIL");
    end
    $finish;
  endtask

  function automatic void show_counts(input string title);
    string line = "";
    for (int bank = 0; bank < BANKS; bank++) line = {line, $sformatf(" %0d/%0d", sent[bank], issued[bank])};
    $display("offon: %s: sent/issued by bank:%s", title, line);
  endfunction

  initial begin
    logic [31:0] word;
    int waited;
    bench = "offon";
    foreach (first_issue[bank]) first_issue[bank] = -1;
    void'($value$plusargs("bad=%s", bad));
    if (bad != "" && bad != "clamp_open") begin
      report($sformatf("no bad input named %s", bad));
      finish_run();
    end

    // Reset both sides with the clocks running
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      repeat (16) @(negedge clk);
    join
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    reg_access(1'b0, 8'h00, '0, word);
    entries = word[7:0];
    if (entries < 24 || entries > 40) report($sformatf("ID reads %h", word));
    foreach (credits[bank]) credits[bank] = entries;
    $display("offon: reset done, ENTRIES %0d, %0d flops and %0d clock gates of wiq_top checked each cycle", entries,
             TOP_FLOPS, TOP_CLOCK_GATES);

    // Traffic on all eight banks, with lowered limits on the vector row
    phase = "traffic";
    foreach (enabled[bank]) enabled[bank] = 1'b1;
    running = 1'b1;
    checking = 1'b1;
    for (int bank = 4; bank < BANKS; bank++) reg_write_word(8'h08 + 8'(bank), 32'(LOW_LIMIT));
    reg_write_word(8'h09, 32'(LOW_LIMIT + 6));
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    show_counts("traffic");

    // Off sequence: raise the limits, drain the row, isolate it
    phase = "drain row";
    reg_write_word(8'h09, 32'(entries));
    for (int bank = 4; bank < BANKS; bank++) reg_write_word(8'h08 + 8'(bank), 32'(entries));
    for (int bank = 4; bank < BANKS; bank++) enabled[bank] = 1'b0;
    wait_drained(4, 7, 600);

    // Excuse the bits of the always-on chains that are unknown before the off.
    // Those chains end on data flops without reset, and scan_out is not defined outside scan mode.
    phase = "rail off";
    @(negedge clk);
    for (int index = 0; index < 11; index++) begin
      scan_excused[index] = ALWAYS_ON_CHAINS[index] && $isunknown(scan_out[index]);
    end
    $display("offon: scan_out %b before the off, unknown bits of chains 0 to 3 and 8 to 10 excused", scan_out);

    // The clamps close with pwr_vec_iso, so the rail may drop at once
    #0.2 pwr_vec_iso = 1'b1;
    off_phase = 1'b1;
    #0.1 rail_down();
    waited = 0;
    while (cred_vec_hold !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    $display("offon: pwr_vec_iso up, cred_vec_hold high after %0d cycles", waited);
    if (waited < 2 || waited > 3) report($sformatf("cred_vec_hold rises %0d cycles after pwr_vec_iso", waited));
    rail_is_down = 1'b1;

    // Keep banks 0 to 3 busy, and send some ops to the row anyway
    send_drops = 1'b1;
    repeat (DROP_CYCLES) @(negedge clk);
    send_drops = 1'b0;
    repeat (OFF_CYCLES - DROP_CYCLES) @(negedge clk);
    show_counts("rail off");

    // Compare the dropped count with the ops sent to the row
    reg_write_word(8'h01, 32'h0);
    reg_access(1'b0, 8'h15, '0, word);
    $display("offon: %0d ops sent to the isolated row, SNAP_DROPPED reads %0d", drops_sent, word);
    if (drops_sent == 0 || word !== 32'(drops_sent[15:0])) report("SNAP_DROPPED differs from the ops dropped");

    // On sequence: rail back, lower pwr_vec_iso, wait for cred_vec_hold
    phase = "rail on";
    @(negedge clk);
    #0.1 rail_up();
    counting_resets = 1'b1;

    // End a bad-input run here, because the rest depends on the state that it spoiled
    if (bad != "") begin
      $display("offon: bad input run ends with the rail back");
      finish_run();
    end
    repeat (4) @(negedge clk);
    #0.3 pwr_vec_iso = 1'b0;
    fall_edge = edges;
    waited = 0;
    while (cred_vec_hold !== 1'b0 && waited < 32) begin
      @(negedge clk);
      waited++;
    end
    off_phase = 1'b0;
    counting_resets = 1'b0;
    $display("offon: pwr_vec_iso down, cred_vec_hold low after %0d cycles, %0d flops of u_tile4 to u_tile7 unknown",
             waited, rail_unknown_flops());
    if (waited < 10 || waited > 11) report($sformatf("cred_vec_hold falls %0d cycles after pwr_vec_iso", waited));

    // Check the row reset. A tile registers it at one row clock edge and applies it at the next.
    $display("offon: row reset seen at%s row clock edges of tiles 4 to 7", bank_list(row_resets, 4, 7));
    for (int bank = 4; bank < BANKS; bank++) begin
      if (row_resets[bank] < 2) report($sformatf("u_tile%0d saw the row reset at %0d row clock edges", bank,
                                                 row_resets[bank]));
    end

    // Traffic on all eight banks again
    phase = "row back";
    row_back = 1'b1;
    foreach (enabled[bank]) enabled[bank] = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    show_counts("row back");

    // Drain everything and check that every bank came back
    phase = "drain";
    foreach (enabled[bank]) enabled[bank] = 1'b0;
    wait_drained(0, 7, 1000);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (issued_after_on[bank] < MIN_ISSUES) begin
        report($sformatf("bank %0d issued %0d ops after the row came back", bank, issued_after_on[bank]));
      end
    end
    for (int bank = 4; bank < BANKS; bank++) begin
      if (first_issue[bank] < 0) report($sformatf("bank %0d never issued after pwr_vec_iso fell", bank));
    end
    finish_run();
  end

  initial begin
    #100us;
    $error("offon: watchdog");
    $display("FAIL");
    $finish;
  end
endmodule
