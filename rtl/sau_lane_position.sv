module sau_lane_position (
  input  logic signed [21:0] base,
  input  logic [4:0]         step,
  input  logic [11:0]        pitch,
  output logic [19:0]        magnitude,
  output logic               in_range
);

  logic [16:0]        span;
  logic signed [22:0] offset;
  logic               high_zero;
  logic               high_ones;

  assign span = 17'(step) * 17'(pitch);
  assign offset = 23'(base) + signed'({6'd0, span});

  // |offset| < 2^20, so -2^20 itself is outside
  assign high_zero = offset[22:20] == 3'b000;
  assign high_ones = offset[22:20] == 3'b111;
  assign in_range = high_zero | (high_ones & (offset[19:0] != 20'd0));

  assign magnitude = offset[22] ? 20'd0 - offset[19:0] : offset[19:0];

endmodule
