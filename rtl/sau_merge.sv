module sau_merge import birch_sau_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*10-1:0] res_pixel,
  input  logic [LANES*17-1:0] res_i,
  input  logic [LANES*17-1:0] res_q,
  output logic [LANES-1:0]    grp_valid,
  output logic [LANES*10-1:0] grp_pixel,
  output logic [LANES*20-1:0] grp_i,
  output logic [LANES*20-1:0] grp_q,
  output logic [LANES*4-1:0]  grp_count
);

  localparam int HALF = LANES / 2;
  localparam int PARTIAL_BITS = CONTRIB_BITS + 2;

  function automatic logic signed [PARTIAL_BITS-1:0] masked_sum(
    input logic [LANES-1:0] take,
    input logic [LANES*CONTRIB_BITS-1:0] values,
    input int first,
    input int last
  );
    logic signed [PARTIAL_BITS-1:0] sum;
    sum = '0;
    for (int k = first; k <= last; k++) begin
      if (take[k]) begin
        sum = sum + PARTIAL_BITS'(signed'(values[k*CONTRIB_BITS +: CONTRIB_BITS]));
      end
    end
    return sum;
  endfunction

  function automatic logic [3:0] ones(input logic [LANES-1:0] bits);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < LANES; k++) begin
      count = count + 4'(bits[k]);
    end
    return count;
  endfunction

  // pin registers at e28, one edge ahead of the contributions
  logic [LANES-1:0]            valid_e28;
  logic [LANES*PIXEL_BITS-1:0] pixel_e28;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e28 <= '0;
    end else begin
      valid_e28 <= res_valid;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_pin
    logic                  pin_clk;
    logic [PIXEL_BITS-1:0] pin_pixel;

    clock_gate u_pin_gate (
      .clk(clk),
      .en(res_valid[j]),
      .test_en(test_mode),
      .gclk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_pixel <= res_pixel[j*PIXEL_BITS +: PIXEL_BITS];
    end

    assign pixel_e28[j*PIXEL_BITS +: PIXEL_BITS] = pin_pixel;
  end

  // pairwise pixel compare
  logic [LANES-1:0] same [LANES];
  logic [LANES-1:0] lead;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        same[j][k] = valid_e28[j] & valid_e28[k] & (pixel_e28[j*PIXEL_BITS +: PIXEL_BITS] == pixel_e28[k*PIXEL_BITS +: PIXEL_BITS]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lead[j] = valid_e28[j];
      for (int k = 0; k < j; k++) begin
        lead[j] = lead[j] & ~same[j][k];
      end
    end
  end

  // lane data at e29
  logic [LANES*CONTRIB_BITS-1:0] i_e29;
  logic [LANES*CONTRIB_BITS-1:0] q_e29;
  logic [LANES-1:0]              lead_e29;
  logic [LANES-1:0]              lead_e30;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_e29 <= '0;
      lead_e30 <= '0;
      grp_valid <= '0;
    end else begin
      lead_e29 <= lead;
      lead_e30 <= lead_e29;
      grp_valid <= lead_e30;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                          compare_clk;
    logic                          tree_clk;
    logic                          out_clk;
    logic [LANES-1:0]              take_i;
    logic [LANES-1:0]              take_q;
    logic [3:0]                    count_e30;
    logic [PIXEL_BITS-1:0]         pixel_e30;
    logic signed [MERGED_BITS-1:0] sum_i;
    logic signed [MERGED_BITS-1:0] sum_q;
    logic [PIXEL_BITS-1:0]         lane_pixel;
    logic [CONTRIB_BITS-1:0]       lane_i;
    logic [CONTRIB_BITS-1:0]       lane_q;
    logic [PIXEL_BITS-1:0]         out_pixel;
    logic [MERGED_BITS-1:0]        out_i;
    logic [MERGED_BITS-1:0]        out_q;
    logic [3:0]                    out_count;

    clock_gate u_compare_gate (
      .clk(clk),
      .en(valid_e28[j]),
      .test_en(test_mode),
      .gclk(compare_clk)
    );

    clock_gate u_tree_gate (
      .clk(clk),
      .en(lead_e29[j]),
      .test_en(test_mode),
      .gclk(tree_clk)
    );

    clock_gate u_out_gate (
      .clk(clk),
      .en(lead_e30[j]),
      .test_en(test_mode),
      .gclk(out_clk)
    );

    always_ff @(posedge compare_clk) begin
      lane_pixel <= pixel_e28[j*PIXEL_BITS +: PIXEL_BITS];
      lane_i <= res_i[j*CONTRIB_BITS +: CONTRIB_BITS];
      lane_q <= res_q[j*CONTRIB_BITS +: CONTRIB_BITS];
    end

    assign i_e29[j*CONTRIB_BITS +: CONTRIB_BITS] = lane_i;
    assign q_e29[j*CONTRIB_BITS +: CONTRIB_BITS] = lane_q;

    // equality rows, one copy per tree
    if (j < LANES - 1) begin : g_members
      logic [LANES-1:j+1] member_i;
      logic [LANES-1:j+1] member_q;

      always_ff @(posedge compare_clk) begin
        member_i <= same[j][LANES-1:j+1];
        member_q <= same[j][LANES-1:j+1];
      end

      assign take_i = LANES'({member_i, 1'b1}) << j;
      assign take_q = LANES'({member_q, 1'b1}) << j;
    end else begin : g_alone
      assign take_i = LANES'(1) << j;
      assign take_q = LANES'(1) << j;
    end

    always_ff @(posedge tree_clk) begin
      count_e30 <= ones(take_i);
      pixel_e30 <= lane_pixel;
    end

    // adder trees
    if (j < HALF) begin : g_split
      logic signed [PARTIAL_BITS-1:0] low_i_e30;
      logic signed [PARTIAL_BITS-1:0] low_q_e30;
      logic signed [PARTIAL_BITS-1:0] high_i_e30;
      logic signed [PARTIAL_BITS-1:0] high_q_e30;

      always_ff @(posedge tree_clk) begin
        low_i_e30 <= masked_sum(take_i, i_e29, j, HALF - 1);
        low_q_e30 <= masked_sum(take_q, q_e29, j, HALF - 1);
        high_i_e30 <= masked_sum(take_i, i_e29, HALF, LANES - 1);
        high_q_e30 <= masked_sum(take_q, q_e29, HALF, LANES - 1);
      end

      assign sum_i = MERGED_BITS'(low_i_e30) + MERGED_BITS'(high_i_e30);
      assign sum_q = MERGED_BITS'(low_q_e30) + MERGED_BITS'(high_q_e30);
    end else begin : g_whole
      logic signed [PARTIAL_BITS-1:0] high_i_e30;
      logic signed [PARTIAL_BITS-1:0] high_q_e30;

      always_ff @(posedge tree_clk) begin
        high_i_e30 <= masked_sum(take_i, i_e29, j, LANES - 1);
        high_q_e30 <= masked_sum(take_q, q_e29, j, LANES - 1);
      end

      assign sum_i = MERGED_BITS'(high_i_e30);
      assign sum_q = MERGED_BITS'(high_q_e30);
    end

    always_ff @(posedge out_clk) begin
      out_pixel <= pixel_e30;
      out_i <= sum_i;
      out_q <= sum_q;
      out_count <= count_e30;
    end

    assign grp_pixel[j*PIXEL_BITS +: PIXEL_BITS] = out_pixel;
    assign grp_i[j*MERGED_BITS +: MERGED_BITS] = out_i;
    assign grp_q[j*MERGED_BITS +: MERGED_BITS] = out_q;
    assign grp_count[j*4 +: 4] = out_count;
  end

endmodule
