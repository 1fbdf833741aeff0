// Gated share of the wakeup slices

`ifndef SYNTHESIS

module wiq_gating_share
  import wiq_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [SLICES-1:0]     slice_enable
);

  logic        armed = 1'b0;
  int unsigned cycles = 0;
  int unsigned gated [SLICES] = '{default: 0};

  // Count from the first cycle after the tile's reset
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end else if (armed === 1'b1) begin
      cycles <= cycles + 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        gated[slice] <= gated[slice] + (slice_enable[slice] ? 0 : 1);
      end
    end
  end

  // Print one line a tile when the run ends
  final begin
    automatic int unsigned total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total += gated[slice];
    end
    $display("gated_share: %m cycles %0d gated slice-cycles %0d of %0d slices %0d %0d %0d %0d %0d", cycles, total,
             cycles * SLICES, gated[0], gated[1], gated[2], gated[3], gated[4]);
  end

endmodule

bind wiq_alloc wiq_gating_share u_gating_share (
  .clk          (clk),
  .rst          (rst),
  .slice_enable (wiq_tile.slice_enable)
);

`endif
