module sau_lane_rotate (
  input  logic signed [15:0] value_i,
  input  logic signed [15:0] value_q,
  input  logic signed [15:0] c,
  input  logic signed [15:0] s,
  output logic [16:0]        result_i,
  output logic [16:0]        result_q
);

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  assign sum_i = 32'(value_i) * 32'(c) - 32'(value_q) * 32'(s);
  assign sum_q = 32'(value_i) * 32'(s) + 32'(value_q) * 32'(c);

  assign result_i = sum_i[31:15];
  assign result_q = sum_q[31:15];

endmodule
