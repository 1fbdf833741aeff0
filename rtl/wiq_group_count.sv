// Group counts and bank occupancy

module wiq_group_count
  import wiq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_int,
  input  logic                          row_off,
  input  logic [BANKS-1:0]              kept,
  input  logic [GROUP_BITS-1:0]         stamp,
  input  logic [BANKS-1:0]              rpt_valid,
  input  logic [BANKS*GROUP_BITS-1:0]   rpt_group,
  output logic [GROUPS-1:0]             all_zero,
  output logic [BANKS*COUNT_BITS-1:0]   occupancy
);

  logic [2:0]            count_q [BANKS][GROUPS];
  logic [COUNT_BITS-1:0] occ_q [BANKS];
  logic [BANKS-1:0]      bank_off;
  logic [GROUPS-1:0]     stamp_match;
  logic [GROUPS-1:0]     inc [BANKS];
  logic [GROUPS-1:0]     dec [BANKS];

  // mark the banks of the vector row while it is off
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_off[b] = (b >= BANKS / 2) && row_off;
    end
  end

  // decode the stamp and the issue reports
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      stamp_match[g] = (stamp == GROUP_BITS'(g));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        inc[b][g] = kept[b] & stamp_match[g];
        dec[b][g] = rpt_valid[b] & (rpt_group[b*GROUP_BITS +: GROUP_BITS] == GROUP_BITS'(g));
      end
    end
  end

  // count kept ops per bank and group
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (rst_int || bank_off[b]) begin
          count_q[b][g] <= '0;
        end else begin
          case ({inc[b][g], dec[b][g]})
            2'b10: count_q[b][g] <= count_q[b][g] + 1'b1;
            2'b01: count_q[b][g] <= count_q[b][g] - 1'b1;
            default: count_q[b][g] <= count_q[b][g];
          endcase
        end
      end
    end
  end

  // find the groups with no ops left
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      all_zero[g] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!bank_off[b] && (count_q[b][g] != '0)) begin
          all_zero[g] = 1'b0;
        end
      end
    end
  end

  // count kept ops per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_int || bank_off[b]) begin
        occ_q[b] <= '0;
      end else begin
        case ({kept[b], rpt_valid[b]})
          2'b10: occ_q[b] <= occ_q[b] + 1'b1;
          2'b01: occ_q[b] <= occ_q[b] - 1'b1;
          default: occ_q[b] <= occ_q[b];
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      occupancy[b*COUNT_BITS +: COUNT_BITS] = bank_off[b] ? '0 : occ_q[b];
    end
  end

endmodule
