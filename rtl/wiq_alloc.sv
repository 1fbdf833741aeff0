// Entry allocation

module wiq_alloc
  import wiq_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               wr_valid,
  input  logic [ENTRIES-1:0] valid,
  output logic [ENTRIES-1:0] write
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] alloc_q;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_at_or_below [LEVELS+1];
  logic [ENTRIES-1:0] alloc_next;

  // Write the entry chosen last cycle
  assign write = alloc_q & {ENTRIES{wr_valid}};

  // Leave out the entry written this cycle
  assign free = ~valid & ~write;

  // Find the lowest free entry with a prefix OR
  assign free_at_or_below[0] = free;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign free_at_or_below[level+1] = free_at_or_below[level] | (free_at_or_below[level] << (2 ** level));
  end

  assign alloc_next = free & ~(free_at_or_below[LEVELS] << 1);

  // Register the choice
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= ENTRIES'(1);
    end else begin
      alloc_q <= alloc_next;
    end
  end

endmodule
