module sau_lane_interp (
  input  logic [31:0] even_data,
  input  logic [31:0] odd_data,
  input  logic        odd_first,
  input  logic [3:0]  fraction,
  output logic [15:0] value_i,
  output logic [15:0] value_q
);

  logic [4:0]         near;
  logic [4:0]         even_weight;
  logic [4:0]         odd_weight;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  // 16*s[n] + (s[n+1]-s[n])*f, weighted by SRAM rather than by sample order
  assign near = 5'd16 - 5'(fraction);
  assign even_weight = odd_first ? 5'(fraction) : near;
  assign odd_weight = odd_first ? near : 5'(fraction);

  assign sum_i = 20'(signed'(even_data[15:0])) * signed'(20'(even_weight))
               + 20'(signed'(odd_data[15:0])) * signed'(20'(odd_weight));
  assign sum_q = 20'(signed'(even_data[31:16])) * signed'(20'(even_weight))
               + 20'(signed'(odd_data[31:16])) * signed'(20'(odd_weight));

  assign value_i = sum_i[19:4];
  assign value_q = sum_q[19:4];

endmodule
