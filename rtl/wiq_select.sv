// Issue select

module wiq_select
  import wiq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [ENTRIES-1:0]                  candidate,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0]  group,
  input  logic [AGE_BITS-1:0]                 age,
  output logic [ENTRIES-1:0]                  grant_next,
  output logic [ENTRIES-1:0]                  grant,
  output logic                                grant_valid,
  output logic [GROUP_BITS-1:0]               grant_group
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0][GROUPS-1:0]     member;
  logic [GROUPS-1:0][ENTRIES-1:0]     ready_in_group;
  logic [GROUPS-1:0]                  has_ready;
  logic [GROUPS-1:0][GROUPS-1:0]      ahead_of;
  logic [GROUPS-1:0]                  oldest;
  logic [GROUP_BITS-1:0][GROUPS-1:0]  index_terms;
  logic [GROUP_BITS-1:0]              oldest_index;
  logic [ENTRIES-1:0]                 pick;
  logic [ENTRIES-1:0]                 pick_at_or_below [LEVELS+1];
  logic [ENTRIES-1:0]                 grant_q;
  logic                               grant_valid_q;
  logic [GROUP_BITS-1:0]              grant_group_q;

  // Locate the pair (i, j), i < j, in the upper triangle
  function automatic int age_bit(input int i, input int j);
    return (GROUPS - 1) * i - i * (i - 1) / 2 + (j - i - 1);
  endfunction

  // Decode the stored groups and collect ready entries per group
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign member[entry][g]         = group[entry] == GROUP_BITS'(g);
      assign ready_in_group[g][entry] = candidate[entry] & member[entry][g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_has_ready
    assign has_ready[g] = |ready_in_group[g];
  end

  // Rank each group against every other
  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    for (genvar h = 0; h < GROUPS; h++) begin : g_column
      if (g < h) begin : g_upper
        assign ahead_of[g][h] = ~has_ready[h] | age[age_bit(g, h)];
      end else if (g > h) begin : g_lower
        assign ahead_of[g][h] = ~has_ready[h] | ~age[age_bit(h, g)];
      end else begin : g_self
        assign ahead_of[g][h] = 1'b1;
      end
    end
    assign oldest[g] = has_ready[g] & (&ahead_of[g]);
  end

  // Encode the oldest group
  for (genvar position = 0; position < GROUP_BITS; position++) begin : g_encode
    for (genvar g = 0; g < GROUPS; g++) begin : g_term
      if (((g >> position) & 1) == 1) begin : g_one
        assign index_terms[position][g] = oldest[g];
      end else begin : g_zero
        assign index_terms[position][g] = 1'b0;
      end
    end
    assign oldest_index[position] = |index_terms[position];
  end

  // Keep the ready entries of the oldest group
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pick
    assign pick[entry] = candidate[entry] & (|(member[entry] & oldest));
  end

  // Grant the lowest of them with a prefix OR
  assign pick_at_or_below[0] = pick;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign pick_at_or_below[level+1] = pick_at_or_below[level] | (pick_at_or_below[level] << (2 ** level));
  end

  assign grant_next = pick & ~(pick_at_or_below[LEVELS] << 1);

  // Register the grant
  always_ff @(posedge clk) begin
    grant_group_q <= oldest_index;
  end

  // Clear the one-hot grant in reset too, so the issue fields read zero after it
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q       <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_q       <= grant_next;
      grant_valid_q <= |pick;
    end
  end

  assign grant       = grant_q;
  assign grant_valid = grant_valid_q;
  assign grant_group = grant_group_q;

endmodule
