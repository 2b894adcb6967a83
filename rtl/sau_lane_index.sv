module sau_lane_index (
  input  logic [20:0] root,
  input  logic [23:0] r0,
  input  logic [15:0] k,
  input  logic [7:0]  first,
  input  logic [7:0]  last,
  input  logic        empty,
  input  logic        in_range,
  output logic        valid,
  output logic [3:0]  fraction,
  output logic        odd_first,
  output logic [6:0]  even_word,
  output logic [6:0]  odd_word,
  output logic [7:0]  phase
);

  logic [24:0] offset;
  logic [7:0]  sample;
  logic        near;
  logic [15:0] product;

  assign offset = {4'd0, root} - {1'b0, r0};
  assign sample = offset[11:4];
  assign fraction = offset[3:0];

  // D >= 0 and n below 256
  assign near = offset[24:12] == 13'd0;
  assign valid = in_range & ~empty & near & (sample >= first) & (sample < last);

  // n odd puts s[n] in the odd SRAM and s[n+1] one word up in the even SRAM
  assign odd_first = offset[4];
  assign odd_word = offset[11:5];
  assign even_word = offset[11:5] + 7'(offset[4]);

  assign product = root[15:0] * k;
  assign phase = product[15:8];

endmodule
