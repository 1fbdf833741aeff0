// Scheduler entry

module wiq_entry
  import wiq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           write,
  input  logic                           grant,
  input  logic [TAG_BITS-1:0]            wr_src0_tag,
  input  logic                           wr_src0_ready,
  input  logic [TAG_BITS-1:0]            wr_src1_tag,
  input  logic                           wr_src1_ready,
  input  logic [TAG_BITS-1:0]            wr_dst_tag,
  input  logic [PIDX_BITS-1:0]           wr_payload_idx,
  input  logic [CLASS_BITS-1:0]          wr_op_class,
  input  logic [GROUP_BITS-1:0]          wr_group,
  input  logic                           wr_src0_woken,
  input  logic                           wr_src1_woken,
  input  logic [WAKE_BUSES-1:0]          wk_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0] wk_tag,
  output logic                           valid,
  output logic                           candidate,
  output logic [GROUP_BITS-1:0]          group,
  output logic [TAG_BITS-1:0]            dst_tag,
  output logic [PIDX_BITS-1:0]           payload_idx,
  output logic [CLASS_BITS-1:0]          op_class
);

  logic                  valid_q;
  logic                  src0_ready_q;
  logic                  src1_ready_q;
  logic                  payload_clk;
  logic [TAG_BITS-1:0]   src0_tag_q;
  logic [TAG_BITS-1:0]   src1_tag_q;
  logic [TAG_BITS-1:0]   dst_tag_q;
  logic [PIDX_BITS-1:0]  payload_idx_q;
  logic [CLASS_BITS-1:0] op_class_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [WAKE_BUSES-1:0] src0_hit;
  logic [WAKE_BUSES-1:0] src1_hit;
  logic                  src0_woken;
  logic                  src1_woken;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~grant) | write;
    end
  end

  // Gate the payload clock with the write
  wiq_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // The fields load only on a gated edge, so they need no hold mux.
  always_ff @(posedge payload_clk) begin
    src0_tag_q    <= wr_src0_tag;
    src1_tag_q    <= wr_src1_tag;
    dst_tag_q     <= wr_dst_tag;
    payload_idx_q <= wr_payload_idx;
    op_class_q    <= wr_op_class;
    group_q       <= wr_group;
  end

  // Compare both sources with every bus
  for (genvar bus = 0; bus < WAKE_BUSES; bus++) begin : g_bus
    assign src0_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == src0_tag_q);
    assign src1_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == src1_tag_q);
  end

  assign src0_woken = |src0_hit;
  assign src1_woken = |src1_hit;

  // The buses are compared every cycle, also while the entry is free.
  always_ff @(posedge clk) begin
    if (write) begin
      src0_ready_q <= wr_src0_ready | wr_src0_woken;
      src1_ready_q <= wr_src1_ready | wr_src1_woken;
    end else begin
      src0_ready_q <= src0_ready_q | src0_woken;
      src1_ready_q <= src1_ready_q | src1_woken;
    end
  end

  // Drive the outputs
  assign valid       = valid_q;
  assign candidate   = valid_q & src0_ready_q & src1_ready_q;
  assign group       = group_q;
  assign dst_tag     = dst_tag_q;
  assign payload_idx = payload_idx_q;
  assign op_class    = op_class_q;

endmodule
