// Credit return and withheld counts

module wiq_credit
  import wiq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_int,
  input  logic [BANKS*COUNT_BITS-1:0] limit,
  input  logic [BANKS-1:0]            issued,
  input  logic [BANKS-1:0]            dropped,
  output logic [BANKS-1:0]            cred_return,
  output logic [BANKS*COUNT_BITS-1:0] withheld
);

  logic [COUNT_BITS-1:0] withheld_q [BANKS];
  logic [COUNT_BITS-1:0] target [BANKS];
  logic [BANKS-1:0]      below;
  logic [BANKS-1:0]      above;
  logic [BANKS-1:0]      cred_q;

  // compare W against ENTRIES - limit
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      target[b] = COUNT_BITS'(ENTRIES) - limit[b*COUNT_BITS +: COUNT_BITS];
      below[b] = withheld_q[b] < target[b];
      above[b] = withheld_q[b] > target[b];
    end
  end

  // withhold, return or pass on one credit per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_int) begin
        withheld_q[b] <= '0;
        cred_q[b] <= 1'b0;
      end else if (issued[b] && below[b]) begin
        withheld_q[b] <= withheld_q[b] + 1'b1;
        cred_q[b] <= 1'b0;
      end else if (issued[b] || dropped[b]) begin
        cred_q[b] <= 1'b1;
      end else if (above[b]) begin
        withheld_q[b] <= withheld_q[b] - 1'b1;
        cred_q[b] <= 1'b1;
      end else begin
        cred_q[b] <= 1'b0;
      end
    end
  end

  assign cred_return = cred_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      withheld[b*COUNT_BITS +: COUNT_BITS] = withheld_q[b];
    end
  end

endmodule
