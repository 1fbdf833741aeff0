// Whirligig-IQ top level

module wiq_top
  import wiq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [BANKS-1:0]               disp_valid,
  input  logic [BANKS*TAG_BITS-1:0]      disp_src0_tag,
  input  logic [BANKS-1:0]               disp_src0_ready,
  input  logic [BANKS*TAG_BITS-1:0]      disp_src1_tag,
  input  logic [BANKS-1:0]               disp_src1_ready,
  input  logic [BANKS*TAG_BITS-1:0]      disp_dst_tag,
  input  logic [BANKS*PIDX_BITS-1:0]     disp_payload_idx,
  input  logic [BANKS*CLASS_BITS-1:0]    disp_op_class,
  output logic [BANKS-1:0]               cred_return,
  output logic                           cred_hold,
  output logic                           cred_vec_hold,
  input  logic [WAKE_BUSES-1:0]          wk_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0] wk_tag,
  output logic [BANKS-1:0]               iss_valid,
  output logic [BANKS*TAG_BITS-1:0]      iss_dst_tag,
  output logic [BANKS*PIDX_BITS-1:0]     iss_payload_idx,
  output logic [BANKS*CLASS_BITS-1:0]    iss_op_class,
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [7:0]                     reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  input  logic                           pwr_vec_iso,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [TOP_CHAINS-1:0]          scan_in,
  output logic [TOP_CHAINS-1:0]          scan_out
);

  localparam int COLUMNS = BANKS / 2;
  localparam int CLAMP_BITS = 1 + TAG_BITS + PIDX_BITS + CLASS_BITS + 1 + GROUP_BITS + TILE_CHAINS;

  // resets
  logic rst_sync;
  logic rst_pin;
  logic rst_synced;
  logic rst_int;
  logic reg_rst_sync;
  logic reg_rst_pin;
  logic reg_rst_synced;
  logic reg_rst_int;

  // vector row
  logic               row_off;
  logic               clamp_pass;
  logic               row_rst;
  logic [COLUMNS-1:0] row_clk;

  // groups, counts and credits
  logic [GROUP_BITS-1:0]       stamp;
  logic                        hold_prev;
  logic [GROUPS-1:0]           free_groups;
  logic                        group_open;
  logic [GROUP_BITS-1:0]       open_group;
  logic [AGE_BITS-1:0]         age;
  logic [GROUPS-1:0]           all_zero;
  logic [BANKS*COUNT_BITS-1:0] occupancy;
  logic [BANKS*COUNT_BITS-1:0] withheld;
  logic [BANKS*COUNT_BITS-1:0] limit;

  // dispatch columns, field 0 for bank c and field 1 for bank c+4
  logic [1:0]              col_disp_valid [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_disp_src0_tag [COLUMNS];
  logic [1:0]              col_disp_src0_ready [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_disp_src1_tag [COLUMNS];
  logic [1:0]              col_disp_src1_ready [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_disp_dst_tag [COLUMNS];
  logic [2*PIDX_BITS-1:0]  col_disp_payload_idx [COLUMNS];
  logic [2*CLASS_BITS-1:0] col_disp_op_class [COLUMNS];
  logic [1:0]              col_kept [COLUMNS];
  logic [1:0]              col_wr_valid [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_wr_src0_tag [COLUMNS];
  logic [1:0]              col_wr_src0_ready [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_wr_src1_tag [COLUMNS];
  logic [1:0]              col_wr_src1_ready [COLUMNS];
  logic [2*TAG_BITS-1:0]   col_wr_dst_tag [COLUMNS];
  logic [2*PIDX_BITS-1:0]  col_wr_payload_idx [COLUMNS];
  logic [2*CLASS_BITS-1:0] col_wr_op_class [COLUMNS];
  logic [2*GROUP_BITS-1:0] col_wr_group [COLUMNS];
  logic [COLUMNS-1:0]      vec_drop;
  logic [BANKS-1:0]        kept;

  // tile write ports, in bank order
  logic [BANKS-1:0]            wr_valid;
  logic [BANKS*TAG_BITS-1:0]   wr_src0_tag;
  logic [BANKS-1:0]            wr_src0_ready;
  logic [BANKS*TAG_BITS-1:0]   wr_src1_tag;
  logic [BANKS-1:0]            wr_src1_ready;
  logic [BANKS*TAG_BITS-1:0]   wr_dst_tag;
  logic [BANKS*PIDX_BITS-1:0]  wr_payload_idx;
  logic [BANKS*CLASS_BITS-1:0] wr_op_class;
  logic [BANKS*GROUP_BITS-1:0] wr_group;

  // tile outputs, before and after the clamps
  logic [BANKS-1:0]             tile_iss_valid;
  logic [BANKS*TAG_BITS-1:0]    tile_iss_dst_tag;
  logic [BANKS*PIDX_BITS-1:0]   tile_iss_payload_idx;
  logic [BANKS*CLASS_BITS-1:0]  tile_iss_op_class;
  logic [BANKS-1:0]             tile_rpt_valid;
  logic [BANKS*GROUP_BITS-1:0]  tile_rpt_group;
  logic [BANKS*TILE_CHAINS-1:0] tile_scan_out;
  logic [BANKS-1:0]             rpt_valid_c;
  logic [BANKS*GROUP_BITS-1:0]  rpt_group_c;
  logic [BANKS*TILE_CHAINS-1:0] scan_out_c;
  logic [CLAMP_BITS-1:0]        clamp_in [COLUMNS];
  logic [CLAMP_BITS-1:0]        clamp_out [COLUMNS];

  // synchronize the resets
  wiq_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  assign rst_pin = ~rst_n;
  assign rst_synced = ~rst_sync;

  wiq_scan_mux u_rst_bypass (
    .scan_mode  (scan_mode),
    .functional (rst_synced),
    .test       (rst_pin),
    .out        (rst_int)
  );

  wiq_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync)
  );

  assign reg_rst_pin = ~reg_rst_n;
  assign reg_rst_synced = ~reg_rst_sync;

  wiq_scan_mux u_reg_rst_bypass (
    .scan_mode  (scan_mode),
    .functional (reg_rst_synced),
    .test       (reg_rst_pin),
    .out        (reg_rst_int)
  );

  // control the vector row
  wiq_vec_ctrl u_vec_ctrl (
    .clk         (clk),
    .rst_int     (rst_int),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .pwr_vec_iso (pwr_vec_iso),
    .row_off     (row_off),
    .clamp_pass  (clamp_pass),
    .row_rst     (row_rst),
    .row_clk     (row_clk)
  );

  assign cred_vec_hold = row_off;

  // split the dispatch port into columns and gather the results by bank
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int upper = c + COLUMNS;

    assign col_disp_valid[c] = {disp_valid[upper], disp_valid[c]};
    assign col_disp_src0_tag[c] = {disp_src0_tag[upper*TAG_BITS +: TAG_BITS], disp_src0_tag[c*TAG_BITS +: TAG_BITS]};
    assign col_disp_src0_ready[c] = {disp_src0_ready[upper], disp_src0_ready[c]};
    assign col_disp_src1_tag[c] = {disp_src1_tag[upper*TAG_BITS +: TAG_BITS], disp_src1_tag[c*TAG_BITS +: TAG_BITS]};
    assign col_disp_src1_ready[c] = {disp_src1_ready[upper], disp_src1_ready[c]};
    assign col_disp_dst_tag[c] = {disp_dst_tag[upper*TAG_BITS +: TAG_BITS], disp_dst_tag[c*TAG_BITS +: TAG_BITS]};
    assign col_disp_payload_idx[c] = {disp_payload_idx[upper*PIDX_BITS +: PIDX_BITS], disp_payload_idx[c*PIDX_BITS +: PIDX_BITS]};
    assign col_disp_op_class[c] = {disp_op_class[upper*CLASS_BITS +: CLASS_BITS], disp_op_class[c*CLASS_BITS +: CLASS_BITS]};

    assign {kept[upper], kept[c]} = col_kept[c];
    assign {wr_valid[upper], wr_valid[c]} = col_wr_valid[c];
    assign {wr_src0_tag[upper*TAG_BITS +: TAG_BITS], wr_src0_tag[c*TAG_BITS +: TAG_BITS]} = col_wr_src0_tag[c];
    assign {wr_src0_ready[upper], wr_src0_ready[c]} = col_wr_src0_ready[c];
    assign {wr_src1_tag[upper*TAG_BITS +: TAG_BITS], wr_src1_tag[c*TAG_BITS +: TAG_BITS]} = col_wr_src1_tag[c];
    assign {wr_src1_ready[upper], wr_src1_ready[c]} = col_wr_src1_ready[c];
    assign {wr_dst_tag[upper*TAG_BITS +: TAG_BITS], wr_dst_tag[c*TAG_BITS +: TAG_BITS]} = col_wr_dst_tag[c];
    assign {wr_payload_idx[upper*PIDX_BITS +: PIDX_BITS], wr_payload_idx[c*PIDX_BITS +: PIDX_BITS]} = col_wr_payload_idx[c];
    assign {wr_op_class[upper*CLASS_BITS +: CLASS_BITS], wr_op_class[c*CLASS_BITS +: CLASS_BITS]} = col_wr_op_class[c];
    assign {wr_group[upper*GROUP_BITS +: GROUP_BITS], wr_group[c*GROUP_BITS +: GROUP_BITS]} = col_wr_group[c];
  end

  // dispatch registers
  wiq_dispatch u_dispatch0 (
    .clk              (clk),
    .rst_int          (rst_int),
    .hold_prev        (hold_prev),
    .row_off          (row_off),
    .stamp            (stamp),
    .disp_valid       (col_disp_valid[0]),
    .disp_src0_tag    (col_disp_src0_tag[0]),
    .disp_src0_ready  (col_disp_src0_ready[0]),
    .disp_src1_tag    (col_disp_src1_tag[0]),
    .disp_src1_ready  (col_disp_src1_ready[0]),
    .disp_dst_tag     (col_disp_dst_tag[0]),
    .disp_payload_idx (col_disp_payload_idx[0]),
    .disp_op_class    (col_disp_op_class[0]),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .kept             (col_kept[0]),
    .vec_drop         (vec_drop[0]),
    .wr_valid         (col_wr_valid[0]),
    .wr_src0_tag      (col_wr_src0_tag[0]),
    .wr_src0_ready    (col_wr_src0_ready[0]),
    .wr_src1_tag      (col_wr_src1_tag[0]),
    .wr_src1_ready    (col_wr_src1_ready[0]),
    .wr_dst_tag       (col_wr_dst_tag[0]),
    .wr_payload_idx   (col_wr_payload_idx[0]),
    .wr_op_class      (col_wr_op_class[0]),
    .wr_group         (col_wr_group[0])
  );

  wiq_dispatch u_dispatch1 (
    .clk              (clk),
    .rst_int          (rst_int),
    .hold_prev        (hold_prev),
    .row_off          (row_off),
    .stamp            (stamp),
    .disp_valid       (col_disp_valid[1]),
    .disp_src0_tag    (col_disp_src0_tag[1]),
    .disp_src0_ready  (col_disp_src0_ready[1]),
    .disp_src1_tag    (col_disp_src1_tag[1]),
    .disp_src1_ready  (col_disp_src1_ready[1]),
    .disp_dst_tag     (col_disp_dst_tag[1]),
    .disp_payload_idx (col_disp_payload_idx[1]),
    .disp_op_class    (col_disp_op_class[1]),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .kept             (col_kept[1]),
    .vec_drop         (vec_drop[1]),
    .wr_valid         (col_wr_valid[1]),
    .wr_src0_tag      (col_wr_src0_tag[1]),
    .wr_src0_ready    (col_wr_src0_ready[1]),
    .wr_src1_tag      (col_wr_src1_tag[1]),
    .wr_src1_ready    (col_wr_src1_ready[1]),
    .wr_dst_tag       (col_wr_dst_tag[1]),
    .wr_payload_idx   (col_wr_payload_idx[1]),
    .wr_op_class      (col_wr_op_class[1]),
    .wr_group         (col_wr_group[1])
  );

  wiq_dispatch u_dispatch2 (
    .clk              (clk),
    .rst_int          (rst_int),
    .hold_prev        (hold_prev),
    .row_off          (row_off),
    .stamp            (stamp),
    .disp_valid       (col_disp_valid[2]),
    .disp_src0_tag    (col_disp_src0_tag[2]),
    .disp_src0_ready  (col_disp_src0_ready[2]),
    .disp_src1_tag    (col_disp_src1_tag[2]),
    .disp_src1_ready  (col_disp_src1_ready[2]),
    .disp_dst_tag     (col_disp_dst_tag[2]),
    .disp_payload_idx (col_disp_payload_idx[2]),
    .disp_op_class    (col_disp_op_class[2]),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .kept             (col_kept[2]),
    .vec_drop         (vec_drop[2]),
    .wr_valid         (col_wr_valid[2]),
    .wr_src0_tag      (col_wr_src0_tag[2]),
    .wr_src0_ready    (col_wr_src0_ready[2]),
    .wr_src1_tag      (col_wr_src1_tag[2]),
    .wr_src1_ready    (col_wr_src1_ready[2]),
    .wr_dst_tag       (col_wr_dst_tag[2]),
    .wr_payload_idx   (col_wr_payload_idx[2]),
    .wr_op_class      (col_wr_op_class[2]),
    .wr_group         (col_wr_group[2])
  );

  wiq_dispatch u_dispatch3 (
    .clk              (clk),
    .rst_int          (rst_int),
    .hold_prev        (hold_prev),
    .row_off          (row_off),
    .stamp            (stamp),
    .disp_valid       (col_disp_valid[3]),
    .disp_src0_tag    (col_disp_src0_tag[3]),
    .disp_src0_ready  (col_disp_src0_ready[3]),
    .disp_src1_tag    (col_disp_src1_tag[3]),
    .disp_src1_ready  (col_disp_src1_ready[3]),
    .disp_dst_tag     (col_disp_dst_tag[3]),
    .disp_payload_idx (col_disp_payload_idx[3]),
    .disp_op_class    (col_disp_op_class[3]),
    .wk_valid         (wk_valid),
    .wk_tag           (wk_tag),
    .kept             (col_kept[3]),
    .vec_drop         (vec_drop[3]),
    .wr_valid         (col_wr_valid[3]),
    .wr_src0_tag      (col_wr_src0_tag[3]),
    .wr_src0_ready    (col_wr_src0_ready[3]),
    .wr_src1_tag      (col_wr_src1_tag[3]),
    .wr_src1_ready    (col_wr_src1_ready[3]),
    .wr_dst_tag       (col_wr_dst_tag[3]),
    .wr_payload_idx   (col_wr_payload_idx[3]),
    .wr_op_class      (col_wr_op_class[3]),
    .wr_group         (col_wr_group[3])
  );

  // allocate groups and age order
  wiq_group_alloc u_group_alloc (
    .clk         (clk),
    .rst_int     (rst_int),
    .kept        (kept),
    .all_zero    (all_zero),
    .stamp       (stamp),
    .free_q      (free_groups),
    .open_q      (group_open),
    .open_id_q   (open_group),
    .age_q       (age),
    .cred_hold   (cred_hold),
    .hold_prev_q (hold_prev)
  );

  // count ops per group and bank
  wiq_group_count u_group_count (
    .clk       (clk),
    .rst_int   (rst_int),
    .row_off   (row_off),
    .kept      (kept),
    .stamp     (stamp),
    .rpt_valid (rpt_valid_c),
    .rpt_group (rpt_group_c),
    .all_zero  (all_zero),
    .occupancy (occupancy)
  );

  // return credits
  wiq_credit u_credit (
    .clk         (clk),
    .rst_int     (rst_int),
    .limit       (limit),
    .issued      (rpt_valid_c),
    .dropped     ({vec_drop, {COLUMNS{1'b0}}}),
    .cred_return (cred_return),
    .withheld    (withheld)
  );

  // register port
  wiq_regport u_regport (
    .clk         (clk),
    .rst_int     (rst_int),
    .reg_clk     (reg_clk),
    .reg_rst_int (reg_rst_int),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .occupancy   (occupancy),
    .withheld    (withheld),
    .free_groups (free_groups),
    .open_group  (open_group),
    .group_open  (group_open),
    .age         (age),
    .vec_drop    (vec_drop),
    .limit       (limit)
  );

  // bank tiles
  wiq_tile u_tile0 (
    .clk             (clk),
    .rst             (rst_int),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[0]),
    .wr_src0_tag     (wr_src0_tag[0*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[0]),
    .wr_src1_tag     (wr_src1_tag[0*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[0]),
    .wr_dst_tag      (wr_dst_tag[0*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[0*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[0*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[0*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[0]),
    .iss_dst_tag     (tile_iss_dst_tag[0*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[0*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[0*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[0]),
    .rpt_group       (tile_rpt_group[0*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile1 (
    .clk             (clk),
    .rst             (rst_int),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[1]),
    .wr_src0_tag     (wr_src0_tag[1*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[1]),
    .wr_src1_tag     (wr_src1_tag[1*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[1]),
    .wr_dst_tag      (wr_dst_tag[1*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[1*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[1*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[1*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[1]),
    .iss_dst_tag     (tile_iss_dst_tag[1*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[1*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[1*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[1]),
    .rpt_group       (tile_rpt_group[1*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile2 (
    .clk             (clk),
    .rst             (rst_int),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[2]),
    .wr_src0_tag     (wr_src0_tag[2*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[2]),
    .wr_src1_tag     (wr_src1_tag[2*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[2]),
    .wr_dst_tag      (wr_dst_tag[2*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[2*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[2*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[2*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[2]),
    .iss_dst_tag     (tile_iss_dst_tag[2*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[2*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[2*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[2]),
    .rpt_group       (tile_rpt_group[2*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile3 (
    .clk             (clk),
    .rst             (rst_int),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[3]),
    .wr_src0_tag     (wr_src0_tag[3*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[3]),
    .wr_src1_tag     (wr_src1_tag[3*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[3]),
    .wr_dst_tag      (wr_dst_tag[3*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[3*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[3*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[3*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[3]),
    .iss_dst_tag     (tile_iss_dst_tag[3*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[3*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[3*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[3]),
    .rpt_group       (tile_rpt_group[3*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile4 (
    .clk             (row_clk[0]),
    .rst             (row_rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[4]),
    .wr_src0_tag     (wr_src0_tag[4*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[4]),
    .wr_src1_tag     (wr_src1_tag[4*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[4]),
    .wr_dst_tag      (wr_dst_tag[4*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[4*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[4*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[4*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[4]),
    .iss_dst_tag     (tile_iss_dst_tag[4*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[4*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[4*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[4]),
    .rpt_group       (tile_rpt_group[4*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile5 (
    .clk             (row_clk[1]),
    .rst             (row_rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[5]),
    .wr_src0_tag     (wr_src0_tag[5*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[5]),
    .wr_src1_tag     (wr_src1_tag[5*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[5]),
    .wr_dst_tag      (wr_dst_tag[5*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[5*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[5*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[5*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[5]),
    .iss_dst_tag     (tile_iss_dst_tag[5*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[5*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[5*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[5]),
    .rpt_group       (tile_rpt_group[5*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile6 (
    .clk             (row_clk[2]),
    .rst             (row_rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[6]),
    .wr_src0_tag     (wr_src0_tag[6*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[6]),
    .wr_src1_tag     (wr_src1_tag[6*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[6]),
    .wr_dst_tag      (wr_dst_tag[6*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[6*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[6*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[6*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[6]),
    .iss_dst_tag     (tile_iss_dst_tag[6*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[6*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[6*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[6]),
    .rpt_group       (tile_rpt_group[6*GROUP_BITS +: GROUP_BITS])
  );

  wiq_tile u_tile7 (
    .clk             (row_clk[3]),
    .rst             (row_rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_out_c[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (tile_scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
    .wr_valid        (wr_valid[7]),
    .wr_src0_tag     (wr_src0_tag[7*TAG_BITS +: TAG_BITS]),
    .wr_src0_ready   (wr_src0_ready[7]),
    .wr_src1_tag     (wr_src1_tag[7*TAG_BITS +: TAG_BITS]),
    .wr_src1_ready   (wr_src1_ready[7]),
    .wr_dst_tag      (wr_dst_tag[7*TAG_BITS +: TAG_BITS]),
    .wr_payload_idx  (wr_payload_idx[7*PIDX_BITS +: PIDX_BITS]),
    .wr_op_class     (wr_op_class[7*CLASS_BITS +: CLASS_BITS]),
    .wr_group        (wr_group[7*GROUP_BITS +: GROUP_BITS]),
    .wk_valid        (wk_valid),
    .wk_tag          (wk_tag),
    .age_upper       (age),
    .iss_valid       (tile_iss_valid[7]),
    .iss_dst_tag     (tile_iss_dst_tag[7*TAG_BITS +: TAG_BITS]),
    .iss_payload_idx (tile_iss_payload_idx[7*PIDX_BITS +: PIDX_BITS]),
    .iss_op_class    (tile_iss_op_class[7*CLASS_BITS +: CLASS_BITS]),
    .rpt_valid       (tile_rpt_valid[7]),
    .rpt_group       (tile_rpt_group[7*GROUP_BITS +: GROUP_BITS])
  );

  // route tile outputs, the vector tiles through their clamps
  for (genvar c = 0; c < COLUMNS; c++) begin : g_clamp_bus
    localparam int upper = c + COLUMNS;

    assign iss_valid[c] = tile_iss_valid[c];
    assign iss_dst_tag[c*TAG_BITS +: TAG_BITS] = tile_iss_dst_tag[c*TAG_BITS +: TAG_BITS];
    assign iss_payload_idx[c*PIDX_BITS +: PIDX_BITS] = tile_iss_payload_idx[c*PIDX_BITS +: PIDX_BITS];
    assign iss_op_class[c*CLASS_BITS +: CLASS_BITS] = tile_iss_op_class[c*CLASS_BITS +: CLASS_BITS];
    assign rpt_valid_c[c] = tile_rpt_valid[c];
    assign rpt_group_c[c*GROUP_BITS +: GROUP_BITS] = tile_rpt_group[c*GROUP_BITS +: GROUP_BITS];
    assign scan_out_c[c*TILE_CHAINS +: TILE_CHAINS] = tile_scan_out[c*TILE_CHAINS +: TILE_CHAINS];

    assign clamp_in[c] = {
      tile_scan_out[upper*TILE_CHAINS +: TILE_CHAINS],
      tile_rpt_group[upper*GROUP_BITS +: GROUP_BITS],
      tile_rpt_valid[upper],
      tile_iss_op_class[upper*CLASS_BITS +: CLASS_BITS],
      tile_iss_payload_idx[upper*PIDX_BITS +: PIDX_BITS],
      tile_iss_dst_tag[upper*TAG_BITS +: TAG_BITS],
      tile_iss_valid[upper]
    };

    assign {
      scan_out_c[upper*TILE_CHAINS +: TILE_CHAINS],
      rpt_group_c[upper*GROUP_BITS +: GROUP_BITS],
      rpt_valid_c[upper],
      iss_op_class[upper*CLASS_BITS +: CLASS_BITS],
      iss_payload_idx[upper*PIDX_BITS +: PIDX_BITS],
      iss_dst_tag[upper*TAG_BITS +: TAG_BITS],
      iss_valid[upper]
    } = clamp_out[c];
  end

  // clamp the vector tiles
  wiq_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp4 (
    .pass     (clamp_pass),
    .data_in  (clamp_in[0]),
    .data_out (clamp_out[0])
  );

  wiq_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp5 (
    .pass     (clamp_pass),
    .data_in  (clamp_in[1]),
    .data_out (clamp_out[1])
  );

  wiq_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp6 (
    .pass     (clamp_pass),
    .data_in  (clamp_in[2]),
    .data_out (clamp_out[2])
  );

  wiq_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp7 (
    .pass     (clamp_pass),
    .data_in  (clamp_in[3]),
    .data_out (clamp_out[3])
  );

  // Chains 8 to 10 hold the top's own flops and are stitched in layout,
  // so the RTL ties their outputs low and leaves scan_in[10:8] unread.
  assign scan_out = {3'b000, scan_out_c[7*TILE_CHAINS +: TILE_CHAINS], scan_out_c[3*TILE_CHAINS +: TILE_CHAINS]};

endmodule
