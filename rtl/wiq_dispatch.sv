// Column dispatch registers

module wiq_dispatch
  import wiq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_int,
  input  logic                           hold_prev,
  input  logic                           row_off,
  input  logic [GROUP_BITS-1:0]          stamp,

  // bit or field 0 is the VDD bank, 1 is the vector bank above it
  input  logic [1:0]                     disp_valid,
  input  logic [2*TAG_BITS-1:0]          disp_src0_tag,
  input  logic [1:0]                     disp_src0_ready,
  input  logic [2*TAG_BITS-1:0]          disp_src1_tag,
  input  logic [1:0]                     disp_src1_ready,
  input  logic [2*TAG_BITS-1:0]          disp_dst_tag,
  input  logic [2*PIDX_BITS-1:0]         disp_payload_idx,
  input  logic [2*CLASS_BITS-1:0]        disp_op_class,

  input  logic [WAKE_BUSES-1:0]          wk_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0] wk_tag,

  output logic [1:0]                     kept,
  output logic                           vec_drop,

  output logic [1:0]                     wr_valid,
  output logic [2*TAG_BITS-1:0]          wr_src0_tag,
  output logic [1:0]                     wr_src0_ready,
  output logic [2*TAG_BITS-1:0]          wr_src1_tag,
  output logic [1:0]                     wr_src1_ready,
  output logic [2*TAG_BITS-1:0]          wr_dst_tag,
  output logic [2*PIDX_BITS-1:0]         wr_payload_idx,
  output logic [2*CLASS_BITS-1:0]        wr_op_class,
  output logic [2*GROUP_BITS-1:0]        wr_group
);

  logic [1:0] accept;
  logic [1:0] src0_wake;
  logic [1:0] src1_wake;

  // accept, drop and keep
  assign accept = disp_valid & {2{~hold_prev & ~rst_int}};
  assign vec_drop = accept[1] & row_off;
  assign kept = {accept[1] & ~row_off, accept[0]};

  // compare sources against this cycle's wakeup buses
  always_comb begin
    src0_wake = '0;
    src1_wake = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < WAKE_BUSES; k++) begin
        if (wk_valid[k] && (wk_tag[k*TAG_BITS +: TAG_BITS] == disp_src0_tag[b*TAG_BITS +: TAG_BITS])) begin
          src0_wake[b] = 1'b1;
        end
        if (wk_valid[k] && (wk_tag[k*TAG_BITS +: TAG_BITS] == disp_src1_tag[b*TAG_BITS +: TAG_BITS])) begin
          src1_wake[b] = 1'b1;
        end
      end
    end
  end

  // register the valid bits
  always_ff @(posedge clk) begin
    if (rst_int) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= kept;
    end
  end

  // Load the data fields every cycle without enable or reset, because the
  // tile only looks at them together with wr_valid.
  always_ff @(posedge clk) begin
    wr_src0_tag <= disp_src0_tag;
    wr_src0_ready <= disp_src0_ready | src0_wake;
    wr_src1_tag <= disp_src1_tag;
    wr_src1_ready <= disp_src1_ready | src1_wake;
    wr_dst_tag <= disp_dst_tag;
    wr_payload_idx <= disp_payload_idx;
    wr_op_class <= disp_op_class;
    wr_group <= {2{stamp}};
  end

endmodule
