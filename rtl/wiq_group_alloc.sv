// Dispatch group allocator

module wiq_group_alloc
  import wiq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_int,
  input  logic [BANKS-1:0]      kept,
  input  logic [GROUPS-1:0]     all_zero,
  output logic [GROUP_BITS-1:0] stamp,
  output logic [GROUPS-1:0]     free_q,
  output logic                  open_q,
  output logic [GROUP_BITS-1:0] open_id_q,
  output logic [AGE_BITS-1:0]   age_q,
  output logic                  cred_hold,
  output logic                  hold_prev_q
);

  logic                  kept_any;
  logic                  alloc;
  logic [GROUPS-1:0]     first_free;
  logic [GROUP_BITS-1:0] head;
  logic [GROUPS-1:0]     head_match;
  logic [GROUPS-1:0]     open_match;
  logic [GROUPS-1:0]     free_idle;
  logic [GROUPS-1:0]     free_alloc;
  logic [GROUPS-1:0]     free_next;
  logic                  few_idle;
  logic                  few_alloc;
  logic [1:0]            open_cycles_q;
  logic                  cred_hold_q;

  // test for fewer than two set bits
  function automatic logic fewer_than_two(input logic [GROUPS-1:0] bits);
    logic two;
    two = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        two = two | (bits[i] & bits[j]);
      end
    end
    return ~two;
  endfunction

  // index the bit that says group i is older than group j
  function automatic int age_bit(input int i, input int j);
    return (GROUPS - 1) * i - i * (i - 1) / 2 + (j - i - 1);
  endfunction

  assign kept_any = |kept;
  assign alloc = kept_any & ~open_q;

  // find the lowest free group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_free[g] = free_q[g];
      for (int h = 0; h < g; h++) begin
        first_free[g] = first_free[g] & ~free_q[h];
      end
    end
  end

  always_comb begin
    head = '0;
    for (int g = 0; g < GROUPS; g++) begin
      head = head | ({GROUP_BITS{first_free[g]}} & GROUP_BITS'(g));
    end
  end

  assign stamp = open_q ? open_id_q : head;

  // decode the head and the open group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_match[g] = (head == GROUP_BITS'(g));
      open_match[g] = open_q & (open_id_q == GROUP_BITS'(g));
    end
  end

  // Work out the free list both with and without an allocation, so that the
  // late kept_any only selects between two finished results.
  assign free_idle = free_q | (~open_match & all_zero);
  assign free_alloc = (free_q & ~head_match) | (~free_q & ~open_match & all_zero);
  assign few_idle = fewer_than_two(free_idle);
  assign few_alloc = fewer_than_two(free_alloc);
  assign free_next = alloc ? free_alloc : free_idle;

  // update the free list and holds
  always_ff @(posedge clk) begin
    if (rst_int) begin
      free_q <= '1;
      cred_hold_q <= 1'b1;
    end else begin
      free_q <= free_next;
      cred_hold_q <= alloc ? few_alloc : few_idle;
    end
  end

  always_ff @(posedge clk) begin
    hold_prev_q <= rst_int | cred_hold_q;
  end

  assign cred_hold = cred_hold_q;

  // open, extend and close the group
  always_ff @(posedge clk) begin
    if (rst_int) begin
      open_q <= 1'b0;
      open_id_q <= '0;
      open_cycles_q <= '0;
    end else if (kept_any) begin
      if (open_q) begin
        open_cycles_q <= open_cycles_q + 1'b1;

        // The count starts at zero in the allocating cycle, so 2 marks the
        // fourth cycle with kept ops.
        if (open_cycles_q == 2'd2) begin
          open_q <= 1'b0;
        end
      end else begin
        open_q <= 1'b1;
        open_id_q <= head;
        open_cycles_q <= '0;
      end
    end else begin
      open_q <= 1'b0;
    end
  end

  // make the new group younger than every other group
  always_ff @(posedge clk) begin
    if (rst_int) begin
      age_q <= '0;
    end else if (alloc) begin
      for (int i = 0; i < GROUPS; i++) begin
        for (int j = i + 1; j < GROUPS; j++) begin
          if (head_match[j]) begin
            age_q[age_bit(i, j)] <= 1'b1;
          end else if (head_match[i]) begin
            age_q[age_bit(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
