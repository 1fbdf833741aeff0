// Scheduler bank tile

module wiq_tile
  import wiq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out,
  input  logic                           wr_valid,
  input  logic [TAG_BITS-1:0]            wr_src0_tag,
  input  logic                           wr_src0_ready,
  input  logic [TAG_BITS-1:0]            wr_src1_tag,
  input  logic                           wr_src1_ready,
  input  logic [TAG_BITS-1:0]            wr_dst_tag,
  input  logic [PIDX_BITS-1:0]           wr_payload_idx,
  input  logic [CLASS_BITS-1:0]          wr_op_class,
  input  logic [GROUP_BITS-1:0]          wr_group,
  input  logic [WAKE_BUSES-1:0]          wk_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0] wk_tag,
  input  logic [AGE_BITS-1:0]            age_upper,
  output logic                           iss_valid,
  output logic [TAG_BITS-1:0]            iss_dst_tag,
  output logic [PIDX_BITS-1:0]           iss_payload_idx,
  output logic [CLASS_BITS-1:0]          iss_op_class,
  output logic                           rpt_valid,
  output logic [GROUP_BITS-1:0]          rpt_group
);

  logic                               rst_q;
  logic                               rst_tile;
  logic [AGE_BITS-1:0]                age_q;
  logic [WAKE_BUSES-1:0]              wr_src0_hit;
  logic [WAKE_BUSES-1:0]              wr_src1_hit;
  logic                               wr_src0_woken;
  logic                               wr_src1_woken;
  logic [ENTRIES-1:0]                 write;
  logic [ENTRIES-1:0]                 valid;
  logic [ENTRIES-1:0]                 candidate;
  logic [ENTRIES-1:0]                 grant_next;
  logic [ENTRIES-1:0]                 grant;
  logic                               grant_valid;
  logic [GROUP_BITS-1:0]              grant_group;
  logic [ENTRIES-1:0][GROUP_BITS-1:0] group;
  logic [ENTRIES-1:0][TAG_BITS-1:0]   dst_tag;
  logic [ENTRIES-1:0][PIDX_BITS-1:0]  payload_idx;
  logic [ENTRIES-1:0][CLASS_BITS-1:0] op_class;

  // Register the reset, bypassed in scan mode
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  wiq_scan_mux u_rst_bypass (
    .scan_mode  (scan_mode),
    .functional (rst_q),
    .test       (rst),
    .out        (rst_tile)
  );

  // Copy the age order
  always_ff @(posedge clk) begin
    age_q <= age_upper;
  end

  // Compare the written sources with the buses once for all entries
  for (genvar bus = 0; bus < WAKE_BUSES; bus++) begin : g_bus
    assign wr_src0_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == wr_src0_tag);
    assign wr_src1_hit[bus] = wk_valid[bus] & (wk_tag[bus*TAG_BITS +: TAG_BITS] == wr_src1_tag);
  end

  assign wr_src0_woken = |wr_src0_hit;
  assign wr_src1_woken = |wr_src1_hit;

  // Choose the next entry
  wiq_alloc u_alloc (
    .clk      (clk),
    .rst      (rst_tile),
    .wr_valid (wr_valid),
    .valid    (valid),
    .write    (write)
  );

  // Hold the ops
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    wiq_entry u_entry (
      .clk            (clk),
      .rst            (rst_tile),
      .scan_en        (scan_en),
      .write          (write[entry]),
      .grant          (grant_next[entry]),
      .wr_src0_tag    (wr_src0_tag),
      .wr_src0_ready  (wr_src0_ready),
      .wr_src1_tag    (wr_src1_tag),
      .wr_src1_ready  (wr_src1_ready),
      .wr_dst_tag     (wr_dst_tag),
      .wr_payload_idx (wr_payload_idx),
      .wr_op_class    (wr_op_class),
      .wr_group       (wr_group),
      .wr_src0_woken  (wr_src0_woken),
      .wr_src1_woken  (wr_src1_woken),
      .wk_valid       (wk_valid),
      .wk_tag         (wk_tag),
      .valid          (valid[entry]),
      .candidate      (candidate[entry]),
      .group          (group[entry]),
      .dst_tag        (dst_tag[entry]),
      .payload_idx    (payload_idx[entry]),
      .op_class       (op_class[entry])
    );
  end

  // Pick the oldest ready op
  wiq_select u_select (
    .clk         (clk),
    .rst         (rst_tile),
    .candidate   (candidate),
    .group       (group),
    .age         (age_q),
    .grant_next  (grant_next),
    .grant       (grant),
    .grant_valid (grant_valid),
    .grant_group (grant_group)
  );

  // Read out the granted op
  wiq_readout u_readout (
    .clk             (clk),
    .rst             (rst_tile),
    .grant           (grant),
    .grant_valid     (grant_valid),
    .dst_tag         (dst_tag),
    .payload_idx     (payload_idx),
    .op_class        (op_class),
    .iss_valid       (iss_valid),
    .iss_dst_tag     (iss_dst_tag),
    .iss_payload_idx (iss_payload_idx),
    .iss_op_class    (iss_op_class)
  );

  // Report the grant
  assign rpt_valid = grant_valid;
  assign rpt_group = grant_group;

  // The scan chains are stitched in layout, so the RTL leaves scan_in unread and ties scan_out low.
  assign scan_out = '0;

endmodule
