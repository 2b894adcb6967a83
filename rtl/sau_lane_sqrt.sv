module sau_lane_sqrt #(
  parameter int STAGES = 7,
  parameter logic [20:1] CUTS = 20'b0101_0010_0100_1001_0000
) (
  input  logic [STAGES-1:0] clk_stage,
  input  logic [41:0]       square,
  output logic [20:0]       root
);

  function automatic int stage_of(int step);
    int count = 0;
    for (int t = 1; t < step; t++) begin
      count += int'(CUTS[t]);
    end
    return count;
  endfunction

  // non-restoring recurrence, one root bit a step, MSB first
  for (genvar t = 1; t <= 20; t++) begin : step
    localparam int WIDTH = t + 2;
    localparam int REST = 42 - 2 * t;

    logic signed [WIDTH-1:0] remainder;
    logic [t-1:0]            bits;
    logic [REST-1:0]         rest;
    logic signed [WIDTH-1:0] remainder_q;
    logic [t-1:0]            bits_q;
    logic [REST-1:0]         rest_q;

    if (t == 1) begin : head
      assign remainder = {1'b0, square[41:40]} - 3'd1;
      assign bits = ~remainder[WIDTH-1];
      assign rest = square[REST-1:0];
    end else begin : body
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] trial;

      // the remainder always fits t+2 bits, so the shift may drop its top bit
      assign partial = {step[t-1].remainder_q[WIDTH-3:0], step[t-1].rest_q[REST+1:REST]};
      assign trial = {1'b0, step[t-1].bits_q, 2'b01};

      // add 4q+3 after a negative remainder, else subtract 4q+1
      assign remainder = step[t-1].remainder_q[WIDTH-2] ? partial + (trial | WIDTH'(2)) : partial - trial;
      assign bits = {step[t-1].bits_q, ~remainder[WIDTH-1]};
      assign rest = step[t-1].rest_q[REST-1:0];
    end

    if (CUTS[t]) begin : cut
      localparam int STAGE = stage_of(t);

      always_ff @(posedge clk_stage[STAGE]) begin
        remainder_q <= remainder;
        bits_q <= bits;
        rest_q <= rest;
      end
    end else begin : through
      assign remainder_q = remainder;
      assign bits_q = bits;
      assign rest_q = rest;
    end
  end

  // last bit needs only the sign
  logic [22:0] partial_last;
  logic [22:0] trial_last;
  logic [22:0] remainder_last;

  assign partial_last = {step[20].remainder_q[20:0], step[20].rest_q};
  assign trial_last = {1'b0, step[20].bits_q, 2'b01};
  assign remainder_last = step[20].remainder_q[21] ? partial_last + (trial_last | 23'd2) : partial_last - trial_last;

  always_ff @(posedge clk_stage[STAGES-1]) begin
    root <= {step[20].bits_q, ~remainder_last[22]};
  end

endmodule
