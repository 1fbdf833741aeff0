// Wakeup gating check

// Synthesis readers skip the check, so its armed flop never joins the tile's registers in the
// mutant draw or in the RTL proof.
`ifndef SYNTHESIS

module wiq_gating_check
  import wiq_pkg::*;
(
  input logic                                       clk,
  input logic                                       rst,
  input logic [WAKE_BUSES*TAG_BITS-1:0]             wk_tag,
  input logic [SLICES-1:0][WAKE_BUSES*TAG_BITS-1:0] slice_tag
);

  logic               armed = 1'b0;
  logic [ENTRIES-1:0] entry_waiting;
  logic [SLICES-1:0]  slice_waiting;

  // Read the entry flops
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_ref
    assign entry_waiting[entry] = wiq_tile.g_entry[entry].u_entry.valid_q
                                & ~(wiq_tile.g_entry[entry].u_entry.src0_ready_q
                                    & wiq_tile.g_entry[entry].u_entry.src1_ready_q);
  end

  // Start once the tile's reset has cleared the entries
  // Only a reset known to be high arms the check. The check reads armed as sampled, so the edge
  // that arms it is not judged on the flops from before the reset, which are unknown in a
  // four-state simulation.
  always_ff @(posedge clk) begin
    if (rst === 1'b1) armed <= 1'b1;
  end

  // Compare each slice's copy with the tags it needs
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_check
    assign slice_waiting[slice] = |entry_waiting[slice*SLICE_ENTRIES +: SLICE_ENTRIES];

    assert property (@(posedge clk) armed |-> slice_tag[slice] == (slice_waiting[slice] ? wk_tag : '0))
      else $error("wakeup gating: slice %0d copy %h with %0d entries waiting, tags %h", slice,
                  slice_tag[slice], $countones(entry_waiting[slice*SLICE_ENTRIES +: SLICE_ENTRIES]), wk_tag);
  end

endmodule

// Bind under the allocator, which only the tile's own RTL holds. A netlist or the flat mutant
// copy of the tile then leaves the check out instead of failing to find the flops.
bind wiq_alloc wiq_gating_check u_gating_check (
  .clk       (clk),
  .rst       (rst),
  .wk_tag    (wiq_tile.wk_tag),
  .slice_tag (wiq_tile.slice_tag)
);

`endif
