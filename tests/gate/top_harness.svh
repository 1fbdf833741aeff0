// Top harness for the functional gate runs

localparam real CLK_PERIOD = 1.176;
localparam real REG_PERIOD = 4.0;
localparam int BANKS = 8;

logic clk = 1'b0;
logic rst_n = 1'b0;
logic [7:0] disp_valid = '0;
logic [79:0] disp_src0_tag = '0;
logic [7:0] disp_src0_ready = '0;
logic [79:0] disp_src1_tag = '0;
logic [7:0] disp_src1_ready = '0;
logic [79:0] disp_dst_tag = '0;
logic [71:0] disp_payload_idx = '0;
logic [23:0] disp_op_class = '0;
logic [7:0] cred_return;
logic cred_hold;
logic cred_vec_hold;
logic [11:0] wk_valid = '0;
logic [119:0] wk_tag = '0;
logic [7:0] iss_valid;
logic [79:0] iss_dst_tag;
logic [71:0] iss_payload_idx;
logic [23:0] iss_op_class;
logic reg_clk = 1'b0;
logic reg_rst_n = 1'b0;
logic reg_req = 1'b0;
logic reg_write = 1'b0;
logic [7:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
logic reg_ack;
logic [31:0] reg_rdata;
logic pwr_vec_iso = 1'b0;
logic [10:0] scan_out;

wiq_top dut (
  .clk              (clk),
  .rst_n            (rst_n),
  .disp_valid       (disp_valid),
  .disp_src0_tag    (disp_src0_tag),
  .disp_src0_ready  (disp_src0_ready),
  .disp_src1_tag    (disp_src1_tag),
  .disp_src1_ready  (disp_src1_ready),
  .disp_dst_tag     (disp_dst_tag),
  .disp_payload_idx (disp_payload_idx),
  .disp_op_class    (disp_op_class),
  .cred_return      (cred_return),
  .cred_hold        (cred_hold),
  .cred_vec_hold    (cred_vec_hold),
  .wk_valid         (wk_valid),
  .wk_tag           (wk_tag),
  .iss_valid        (iss_valid),
  .iss_dst_tag      (iss_dst_tag),
  .iss_payload_idx  (iss_payload_idx),
  .iss_op_class     (iss_op_class),
  .reg_clk          (reg_clk),
  .reg_rst_n        (reg_rst_n),
  .reg_req          (reg_req),
  .reg_write        (reg_write),
  .reg_addr         (reg_addr),
  .reg_wdata        (reg_wdata),
  .reg_ack          (reg_ack),
  .reg_rdata        (reg_rdata),
  .pwr_vec_iso      (pwr_vec_iso),
  .scan_en          (1'b0),
  .scan_mode        (1'b0),
  .scan_in          (11'b0),
  .scan_out         (scan_out)
);

// Clocks, reg_clk offset so that the edges never meet
always #(CLK_PERIOD / 2) clk = ~clk;

initial begin
  #0.3;
  forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
end

int errors = 0;
string bench = "gate";
int reg_edges = 0;

// The port side leaves its X state at the third reg_clk edge of reg_rst_n
always @(posedge reg_clk) reg_edges++;

// Count an error, printing the first few
function automatic void report(input string text);
  errors++;
  if (errors <= 12) $error("%s: %s", bench, text);
  if (errors == 12) $display("%s: further errors are counted only", bench);
endfunction

// Check the outputs of one cycle; iss_* must be known, and zero where iss_valid is low
function automatic void check_outputs(input string phase);
  if ($isunknown({cred_hold, cred_vec_hold, cred_return, iss_valid}) || (reg_edges > 3 && $isunknown(reg_ack))) begin
    report($sformatf("%s: control output unknown: cred_hold %b cred_vec_hold %b cred_return %b iss_valid %b reg_ack %b",
                     phase, cred_hold, cred_vec_hold, cred_return, iss_valid, reg_ack));
  end
  for (int bank = 0; bank < BANKS; bank++) begin
    logic [21:0] fields = {iss_dst_tag[10*bank +: 10], iss_payload_idx[9*bank +: 9], iss_op_class[3*bank +: 3]};
    if ($isunknown(fields)) begin
      report($sformatf("%s: bank %0d issue fields unknown: %h", phase, bank, fields));
    end else if (iss_valid[bank] !== 1'b1 && fields !== '0) begin
      report($sformatf("%s: bank %0d issue fields %h while iss_valid is low", phase, bank, fields));
    end
  end
endfunction

// One register access with the four-phase handshake on reg_clk
task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
  int waited = 0;
  @(posedge reg_clk);
  reg_write <= write;
  reg_addr <= addr;
  reg_wdata <= wdata;
  reg_req <= 1'b1;
  do begin
    @(negedge reg_clk);
    waited++;
  end while (reg_ack !== 1'b1 && waited < 64);
  if (reg_ack !== 1'b1) report($sformatf("no reg_ack for address %h", addr));
  rdata = reg_rdata;
  @(posedge reg_clk);
  reg_req <= 1'b0;
  waited = 0;
  do begin
    @(negedge reg_clk);
    waited++;
  end while (reg_ack !== 1'b0 && waited < 64);
  if (reg_ack !== 1'b0) report($sformatf("reg_ack stays high after address %h", addr));
endtask

task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
  logic [31:0] unused;
  reg_access(1'b1, addr, wdata, unused);
endtask
