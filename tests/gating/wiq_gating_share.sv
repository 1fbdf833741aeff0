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

  // Count the run's figure window as well, by the bench's clock: the enable sampled at the
  // bench's clock edge n is that of the bench's cycle n - 1, whose issues the figure window counts
  // from window_start up to window_end. A tile's own clock can stop while its row is off.
  int unsigned edges = 0;
  int unsigned window_cycles = 0;
  int unsigned window_gated [SLICES] = '{default: 0};

  always @(posedge wiq_tb.clk) begin
    if (edges >= 1 && int'(edges) - 1 >= wiq_tb.window_start && int'(edges) - 1 < wiq_tb.window_end) begin
      window_cycles++;
      for (int slice = 0; slice < SLICES; slice++) begin
        window_gated[slice] += (slice_enable[slice] === 1'b1) ? 0 : 1;
      end
    end
    edges++;
  end

  // Print two lines a tile when the run ends
  final begin
    automatic int unsigned total = 0;
    automatic int unsigned window_total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total += gated[slice];
      window_total += window_gated[slice];
    end
    $display("gated_share: %m cycles %0d gated slice-cycles %0d of %0d slices %0d %0d %0d %0d %0d", cycles, total,
             cycles * SLICES, gated[0], gated[1], gated[2], gated[3], gated[4]);
    $display("gated_window: %m cycles %0d from %0d to %0d gated slice-cycles %0d of %0d slices %0d %0d %0d %0d %0d",
             window_cycles, wiq_tb.window_start, wiq_tb.window_end, window_total, window_cycles * SLICES,
             window_gated[0], window_gated[1], window_gated[2], window_gated[3], window_gated[4]);
  end

endmodule

bind wiq_alloc wiq_gating_share u_gating_share (
  .clk          (clk),
  .rst          (rst),
  .slice_enable (wiq_tile.slice_enable)
);

`endif
