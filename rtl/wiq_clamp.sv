// Vector tile output clamp

module wiq_clamp #(
  parameter int WIDTH = 32
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{pass}};

endmodule
