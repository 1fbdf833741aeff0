// Whirligig-IQ testbench

module wiq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CLK = 32768;
  localparam int MAX_REG = 16384;
  localparam int INFO_WORDS = 16;
  localparam logic [31:0] INFO_MAGIC = 32'h5749_5101;

  // clk domain
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] disp_valid;
  logic [79:0] disp_src0_tag;
  logic [7:0] disp_src0_ready;
  logic [79:0] disp_src1_tag;
  logic [7:0] disp_src1_ready;
  logic [79:0] disp_dst_tag;
  logic [71:0] disp_payload_idx;
  logic [23:0] disp_op_class;
  logic [7:0] cred_return;
  logic cred_hold;
  logic cred_vec_hold;
  logic [11:0] wk_valid;
  logic [119:0] wk_tag;
  logic [7:0] iss_valid;
  logic [79:0] iss_dst_tag;
  logic [71:0] iss_payload_idx;
  logic [23:0] iss_op_class;
  logic pwr_vec_iso;

  // register port
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // scan
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  wiq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_src0_tag(disp_src0_tag),
    .disp_src0_ready(disp_src0_ready),
    .disp_src1_tag(disp_src1_tag),
    .disp_src1_ready(disp_src1_ready),
    .disp_dst_tag(disp_dst_tag),
    .disp_payload_idx(disp_payload_idx),
    .disp_op_class(disp_op_class),
    .cred_return(cred_return),
    .cred_hold(cred_hold),
    .cred_vec_hold(cred_vec_hold),
    .wk_valid(wk_valid),
    .wk_tag(wk_tag),
    .iss_valid(iss_valid),
    .iss_dst_tag(iss_dst_tag),
    .iss_payload_idx(iss_payload_idx),
    .iss_op_class(iss_op_class),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_vec_iso(pwr_vec_iso),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [511:0] clk_in [MAX_CLK];
  logic [255:0] clk_out [MAX_CLK];
  logic [63:0] reg_in [MAX_REG];
  logic [127:0] reg_out [MAX_REG];
  logic [31:0] info [INFO_WORDS];

  string run_name;
  real period_ns = 1.176;
  int clk_cycles;
  int reg_cycles;
  int window_start;
  int window_end;
  bit loaded = 1'b0;
  bit clk_done = 1'b0;
  bit reg_done = 1'b0;
  longint issues_checked = 0;
  longint window_issues = 0;
  int reads_checked = 0;
  int clamp_changes = 0;
  int clamp_iso_changes = 0;
  int clamp_row_reports = 0;
  int clamp_iso_held = 0;
  bit iso_raised = 1'b0;

  event never;

  task automatic fail(input string text);
    $display("run %s: %s", run_name, text);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // load the run
  initial begin : load
    string test;
    string base;
    int seed;
    int period_ps;
    run_name = "?";
    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    run_name = test;
    if ($value$plusargs("seed=%d", seed)) run_name = $sformatf("%s_%0d", test, seed);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    base = {"build/vectors/", run_name};
    foreach (info[i]) info[i] = '0;
    if (!readable({base, ".info.hex"})) fail({"no vectors at ", base, ".*.hex (run model/gen_vectors.py)"});
    $readmemh({base, ".info.hex"}, info);
    if (info[0] != INFO_MAGIC) fail({"bad vector header in ", base, ".info.hex"});
    if (info[14] != 1) fail({"vectors at ", base, ".*.hex lack the row issue reports (run model/gen_vectors.py)"});
    clk_cycles = int'(info[1]);
    reg_cycles = int'(info[2]);
    window_start = int'(info[8]);
    window_end = int'(info[9]);
    if (clk_cycles > MAX_CLK || reg_cycles > MAX_REG) fail("run longer than the bench memories");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps != int'(info[3]))
      fail($sformatf("clk period %0d ps differs from the vectors' %0d ps", period_ps, info[3]));
    $readmemh({base, ".clk_in.hex"}, clk_in, 0, clk_cycles - 1);
    $readmemh({base, ".clk_out.hex"}, clk_out, 0, clk_cycles - 1);
    $readmemh({base, ".reg_in.hex"}, reg_in, 0, reg_cycles - 1);
    $readmemh({base, ".reg_out.hex"}, reg_out, 0, reg_cycles - 1);
    $display("run %s: %0d clk cycles, %0d reg_clk cycles, ENTRIES %0d", run_name, clk_cycles, reg_cycles,
             info[10]);

    // Hold scan_mode for the whole run, with scan_en low for capture.
    scan_mode = info[13][0];
    if (scan_mode) $display("run %s: scan_mode 1, scan_en 0", run_name);
    loaded = 1'b1;
  end

  // clocks
  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (loaded);
    #(info[5] / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(info[4] / 2000.0);
      reg_clk = 1'b0;
      #(info[4] / 2000.0);
    end
  end

  // clk domain stimulus and checks
  task automatic apply_clk(input int n);
    logic [511:0] v;
    v = clk_in[n];
    disp_valid = v[7:0];
    disp_src0_tag = v[87:8];
    disp_src0_ready = v[95:88];
    disp_src1_tag = v[175:96];
    disp_src1_ready = v[183:176];
    disp_dst_tag = v[263:184];
    disp_payload_idx = v[335:264];
    disp_op_class = v[359:336];
    wk_valid = v[371:360];
    wk_tag = v[491:372];
    rst_n = v[492];
    pwr_vec_iso = v[493];
  endtask

  // Mismatches are fatal unless +max_errors=N allows more, for tracing.
  int max_errors = 1;
  int errors = 0;

  task automatic mismatch(input string text);
    errors++;
    if (errors >= max_errors) fail(text);
    $display("run %s: %s", run_name, text);
  endtask

  task automatic compare(input int n, input string signal, input logic [127:0] expected,
                         input logic [127:0] actual);
    if (actual !== expected) mismatch($sformatf("clk cycle %0d: %s expected %0h, got %0h", n, signal, expected, actual));
  endtask

  task automatic check_clk(input int n);
    logic [255:0] e;
    e = clk_out[n];
    if (!e[194]) return;
    compare(n, "iss_valid", 128'(e[7:0]), 128'(iss_valid));
    for (int b = 0; b < 8; b++) begin
      compare(n, $sformatf("iss_dst_tag[%0d]", b), 128'(e[8 + 10 * b +: 10]), 128'(iss_dst_tag[10 * b +: 10]));
      compare(n, $sformatf("iss_payload_idx[%0d]", b), 128'(e[88 + 9 * b +: 9]), 128'(iss_payload_idx[9 * b +: 9]));
      compare(n, $sformatf("iss_op_class[%0d]", b), 128'(e[160 + 3 * b +: 3]), 128'(iss_op_class[3 * b +: 3]));
    end
    compare(n, "cred_return", 128'(e[191:184]), 128'(cred_return));
    compare(n, "cred_hold", 128'(e[192]), 128'(cred_hold));
    compare(n, "cred_vec_hold", 128'(e[193]), 128'(cred_vec_hold));
    issues_checked += $countones(iss_valid);
  endtask

  // Clamp crossing. The clamp of banks 4 to 7 closes on pwr_vec_iso or cred_vec_hold, and on
  // pwr_vec_iso alone in scan mode, so it is rebuilt from the ports: the bench may not reach
  // inside the design, and the clamp net is gone in the netlists. No port shows the issue
  // reports of tiles 4 to 7 while the clamp is closed, so they come from the vectors.
  logic clamp_last;
  logic iso_last;

  task automatic check_clamp(input int n);
    logic clamp;
    logic [3:0] reports;
    string banks;
    clamp = pwr_vec_iso | (~scan_mode & cred_vec_hold);
    iso_raised |= pwr_vec_iso === 1'b1;

    // Count only changes between two checked cycles, after the reset has acted.
    if (clk_out[n][194] && clk_out[n - 1][194] && clamp !== clamp_last) begin
      clamp_changes++;

      // A change from cred_vec_hold alone is launched by a clk edge, so it is timed.
      if (pwr_vec_iso === iso_last) begin
        clamp_row_reports += clk_out[n][198:195] != '0;
      end else begin
        clamp_iso_changes++;

        // pwr_vec_iso may move anywhere in the cycle, so the reports taken at both edges around it count.
        reports = clk_out[n][198:195] | clk_out[n - 1][198:195];
        if (reports != '0) begin
          if ($countones(reports) > 1) banks = "banks";
          else banks = "bank";
          for (int b = 0; b < 4; b++) if (reports[b]) banks = {banks, $sformatf(" %0d", b + 4)};
          mismatch($sformatf("clk cycle %0d: clamp %s on pwr_vec_iso with issue reports from %s", n,
                             clamp ? "closed" : "opened", banks));
        end
      end
    end else if (clk_out[n][194] && pwr_vec_iso !== iso_last) begin
      clamp_iso_held++;
    end
    clamp_last = clamp;
    iso_last = pwr_vec_iso;
  endtask

  initial begin : clk_side
    wait (loaded);
    apply_clk(0);
    for (int n = 1; n < clk_cycles; n++) begin
      @(posedge clk);
      #0.2;
      apply_clk(n);
      #0.1;
      check_clk(n);
      check_clamp(n);
      if (n >= window_start && n < window_end) window_issues += $countones(iss_valid);
      if (n % 500 == 0)
        $display("run %s: cycle %0d, %0d issues checked, %0d register reads checked", run_name, n,
                 issues_checked, reads_checked);
    end
    clk_done = 1'b1;
  end

  // register port stimulus and checks
  task automatic apply_reg(input int r);
    logic [63:0] v;
    v = reg_in[r];
    reg_rst_n = v[0];
    reg_req = v[1];
    reg_write = v[2];
    reg_addr = v[10:3];
    reg_wdata = v[42:11];
  endtask

  task automatic check_reg(input int r);
    logic [127:0] e;
    logic [31:0] mask;
    e = reg_out[r];
    if (!e[65]) return;
    if (reg_ack !== e[0])
      mismatch($sformatf("reg_clk cycle %0d: reg_ack expected %0h, got %0h", r, e[0], reg_ack));
    mask = e[64:33];
    if (e[0] && mask != '0) begin
      if ((reg_rdata & mask) !== (e[32:1] & mask))
        mismatch($sformatf("reg_clk cycle %0d: reg_rdata (addr %0h) expected %08h, got %08h (mask %08h)", r,
                       reg_addr, e[32:1], reg_rdata, mask));
      if (!reg_out[r - 1][0]) reads_checked++;
    end
  endtask

  initial begin : reg_side
    wait (loaded);
    apply_reg(0);
    for (int r = 1; r < reg_cycles; r++) begin
      @(posedge reg_clk);
      #0.3;
      apply_reg(r);
      #0.1;
      check_reg(r);
    end
    reg_done = 1'b1;
  end

  // end of run
  initial begin
    wait (loaded);
    wait (clk_done && reg_done);
    $display("run %s: %0d clk cycles, %0d issues and %0d register reads checked", run_name, clk_cycles,
             issues_checked, reads_checked);
    $display("run %s: %0d clamp changes checked, %0d on pwr_vec_iso, %0d on cred_vec_hold alone (%0d over issue reports)",
             run_name, clamp_changes, clamp_iso_changes, clamp_changes - clamp_iso_changes, clamp_row_reports);
    $display("run %s: %0d pwr_vec_iso edges with the clamp held by cred_vec_hold", run_name, clamp_iso_held);
    if (errors > 0) fail($sformatf("%0d mismatches", errors));
    if (clamp_changes == 0) fail("no clamp change was checked");
    if (iso_raised && clamp_iso_changes == 0) fail("pwr_vec_iso was raised, but no clamp change with it was checked");
    if (window_end > window_start)
      $display("FIGURE issue_rate %.3f", real'(window_issues) / real'(window_end - window_start));
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #((clk_cycles + 200) * period_ns);
    fail($sformatf("watchdog: run did not end (clk %0b, reg_clk %0b)", clk_done, reg_done));
  end

endmodule
