// Issue readout

module wiq_readout
  import wiq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [ENTRIES-1:0]                  grant,
  input  logic                                grant_valid,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]    dst_tag,
  input  logic [ENTRIES-1:0][PIDX_BITS-1:0]   payload_idx,
  input  logic [ENTRIES-1:0][CLASS_BITS-1:0]  op_class,
  output logic                                iss_valid,
  output logic [TAG_BITS-1:0]                 iss_dst_tag,
  output logic [PIDX_BITS-1:0]                iss_payload_idx,
  output logic [CLASS_BITS-1:0]               iss_op_class
);

  localparam int ISSUE_BITS = TAG_BITS + PIDX_BITS + CLASS_BITS;

  logic [ENTRIES-1:0][ISSUE_BITS-1:0] fields;
  logic [ISSUE_BITS-1:0][ENTRIES-1:0] granted_bits;
  logic [ISSUE_BITS-1:0]              read_data;
  logic                               iss_valid_q;
  logic [TAG_BITS-1:0]                iss_dst_tag_q;
  logic [PIDX_BITS-1:0]               iss_payload_idx_q;
  logic [CLASS_BITS-1:0]              iss_op_class_q;

  // Read the granted entry by AND-OR
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign fields[entry] = {dst_tag[entry], payload_idx[entry], op_class[entry]};
    for (genvar position = 0; position < ISSUE_BITS; position++) begin : g_bit
      assign granted_bits[position][entry] = grant[entry] & fields[entry][position];
    end
  end

  for (genvar position = 0; position < ISSUE_BITS; position++) begin : g_read
    assign read_data[position] = |granted_bits[position];
  end

  // Register the issue
  // Clear the fields with the valid bit, so an idle issue port reads zero
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid_q                                         <= 1'b0;
      {iss_dst_tag_q, iss_payload_idx_q, iss_op_class_q} <= '0;
    end else begin
      iss_valid_q                                         <= grant_valid;
      {iss_dst_tag_q, iss_payload_idx_q, iss_op_class_q} <= read_data;
    end
  end

  assign iss_valid       = iss_valid_q;
  assign iss_dst_tag     = iss_dst_tag_q;
  assign iss_payload_idx = iss_payload_idx_q;
  assign iss_op_class    = iss_op_class_q;

endmodule
