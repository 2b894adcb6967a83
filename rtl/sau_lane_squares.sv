module sau_lane_squares (
  input  logic [19:0] x,
  input  logic [19:0] y,
  input  logic [19:0] z,
  output logic [41:0] sum
);

  assign sum = 42'(x) * 42'(x) + 42'(y) * 42'(y) + 42'(z) * 42'(z);

endmodule
