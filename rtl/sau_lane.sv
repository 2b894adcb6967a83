module sau_lane
  import birch_sau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [11:0] cfg_pitch,
  input  logic        op_valid,
  input  logic [9:0]  op_pixel,
  input  logic        op_window,
  input  logic        load_valid,
  input  logic        load_window,
  input  logic [1:0]  load_kind,
  input  logic [6:0]  load_word,
  input  logic [63:0] load_data,
  output logic        res_valid,
  output logic [9:0]  res_pixel,
  output logic [16:0] res_i,
  output logic [16:0] res_q
);

  // stage of the registers that each step loads, without the two partition pin registers
  localparam int RESULT_STAGE = LANE_STAGES - 2;
  localparam int ADDRESS_STAGE = LANE_SRAM_READ_STAGE - 1;
  localparam int DATA_STAGE = LANE_SRAM_READ_STAGE + 1;
  localparam int INTERP_STAGE = DATA_STAGE + 1;
  localparam int ROTATE_STAGE = INTERP_STAGE + 1;
  localparam int ROOT_STAGE = ADDRESS_STAGE - 1;
  localparam int SQRT_STAGES = 7;
  localparam logic [20:1] SQRT_CUTS = 20'b0101_0010_0100_1001_0000;
  localparam int SQUARES_STAGE = ROOT_STAGE - SQRT_STAGES;

  // The stages ahead of this one only carry the op. They cost no flops, because
  // pixel, window and valid travel to the end anyway.
  localparam int POSITION_STAGE = SQUARES_STAGE - 1;

  localparam int GROUP_SIZE = 3;
  localparam int GROUPS = RESULT_STAGE / GROUP_SIZE;

  logic [RESULT_STAGE-1:1] valid_q;
  logic [RESULT_STAGE-1:0] occupancy;
  logic [GROUPS-1:0] clk_group;
  logic [RESULT_STAGE:1] clk_stage;

  // valid chain on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RESULT_STAGE-2:1], op_valid};
    end
  end

  assign occupancy = {valid_q[RESULT_STAGE-1:1], op_valid};

  // one clock gate per group of stages, open while any op enters the group
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_SIZE + 1;
    localparam int LAST = (g == GROUPS - 1) ? RESULT_STAGE : FIRST + GROUP_SIZE - 1;

    clock_gate u_gate (
      .clk(clk),
      .en(|occupancy[LAST-1:FIRST-1]),
      .test_en(test_mode),
      .gclk(clk_group[g])
    );

    for (genvar t = FIRST; t <= LAST; t++) begin : member
      assign clk_stage[t] = clk_group[g];
    end
  end

  // pixel, carried to the stage before the result
  for (genvar t = 1; t < RESULT_STAGE; t++) begin : pixel_stage
    logic [9:0] pixel;

    if (t == 1) begin : head
      always_ff @(posedge clk_stage[t]) begin
        pixel <= op_pixel;
      end
    end else begin : tail
      always_ff @(posedge clk_stage[t]) begin
        pixel <= pixel_stage[t-1].pixel;
      end
    end
  end

  // window, carried to the address
  for (genvar t = 1; t <= ROOT_STAGE; t++) begin : window_stage
    logic window;

    if (t == 1) begin : head
      always_ff @(posedge clk_stage[t]) begin
        window <= op_window;
      end
    end else begin : tail
      always_ff @(posedge clk_stage[t]) begin
        window <= window_stage[t-1].window;
      end
    end
  end

  // window storage and SRAMs
  logic signed [21:0] bx;
  logic signed [21:0] by;
  logic signed [21:0] bz;
  logic [23:0]        r0;
  logic [15:0]        k;
  logic [7:0]         first;
  logic [7:0]         last;
  logic               empty;
  logic               read_enable;
  logic [7:0]         even_address;
  logic [7:0]         odd_address;
  logic [31:0]        even_data;
  logic [31:0]        odd_data;

  sau_lane_windows u_windows (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load_valid(load_valid),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .position_window(window_stage[POSITION_STAGE-1].window),
    .bx(bx),
    .by(by),
    .bz(bz),
    .index_window(window_stage[ROOT_STAGE].window),
    .r0(r0),
    .k(k),
    .first(first),
    .last(last),
    .empty(empty),
    .read_enable(read_enable),
    .even_address(even_address),
    .odd_address(odd_address),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // position relative to the antenna
  logic [9:0]  position_pixel;
  logic [19:0] magnitude_x;
  logic [19:0] magnitude_y;
  logic [19:0] magnitude_z;
  logic        in_range_x;
  logic        in_range_y;
  logic        in_range_z;

  assign position_pixel = pixel_stage[POSITION_STAGE-1].pixel;

  sau_lane_position u_position_x (
    .base(bx),
    .step(position_pixel[4:0]),
    .pitch(cfg_pitch),
    .magnitude(magnitude_x),
    .in_range(in_range_x)
  );

  sau_lane_position u_position_y (
    .base(by),
    .step(position_pixel[9:5]),
    .pitch(cfg_pitch),
    .magnitude(magnitude_y),
    .in_range(in_range_y)
  );

  sau_lane_position u_position_z (
    .base(bz),
    .step(5'd0),
    .pitch(cfg_pitch),
    .magnitude(magnitude_z),
    .in_range(in_range_z)
  );

  logic [19:0] magnitude_x_q;
  logic [19:0] magnitude_y_q;
  logic [19:0] magnitude_z_q;

  always_ff @(posedge clk_stage[POSITION_STAGE]) begin
    magnitude_x_q <= magnitude_x;
    magnitude_y_q <= magnitude_y;
    magnitude_z_q <= magnitude_z;
  end

  // in_range, carried to the index step
  for (genvar t = POSITION_STAGE; t <= ROOT_STAGE; t++) begin : range_stage
    logic in_range;

    if (t == POSITION_STAGE) begin : head
      always_ff @(posedge clk_stage[t]) begin
        in_range <= in_range_x & in_range_y & in_range_z;
      end
    end else begin : tail
      always_ff @(posedge clk_stage[t]) begin
        in_range <= range_stage[t-1].in_range;
      end
    end
  end

  // squares and their sum
  logic [41:0] square;
  logic [41:0] square_q;

  sau_lane_squares u_squares (
    .x(magnitude_x_q),
    .y(magnitude_y_q),
    .z(magnitude_z_q),
    .sum(square)
  );

  always_ff @(posedge clk_stage[SQUARES_STAGE]) begin
    square_q <= square;
  end

  // square root
  logic [20:0] root_q;

  // five root bits in the first stage, three in the next four, two where the adders are widest
  sau_lane_sqrt #(
    .STAGES(SQRT_STAGES),
    .CUTS(SQRT_CUTS)
  ) u_sqrt (
    .clk_stage(clk_stage[ROOT_STAGE:SQUARES_STAGE+1]),
    .square(square_q),
    .root(root_q)
  );

  // sample index, fraction, validity and phase
  logic       contributes;
  logic [3:0] index_fraction;
  logic       index_odd_first;
  logic [6:0] even_word;
  logic [6:0] odd_word;
  logic [7:0] index_phase;

  sau_lane_index u_index (
    .root(root_q),
    .r0(r0),
    .k(k),
    .first(first),
    .last(last),
    .empty(empty),
    .in_range(range_stage[ROOT_STAGE].in_range),
    .valid(contributes),
    .fraction(index_fraction),
    .odd_first(index_odd_first),
    .even_word(even_word),
    .odd_word(odd_word),
    .phase(index_phase)
  );

  logic [ROTATE_STAGE:ADDRESS_STAGE] contributes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contributes_q <= '0;
    end else begin
      contributes_q <= {contributes_q[ROTATE_STAGE-1:ADDRESS_STAGE], valid_q[ROOT_STAGE] & contributes};
    end
  end

  // read address registers at the SRAMs
  always_ff @(posedge clk_stage[ADDRESS_STAGE]) begin
    even_address <= {window_stage[ROOT_STAGE].window, even_word};
    odd_address <= {window_stage[ROOT_STAGE].window, odd_word};
  end

  assign read_enable = contributes_q[ADDRESS_STAGE];

  // fraction, order and phase wait for the read data
  for (genvar t = ADDRESS_STAGE; t <= DATA_STAGE; t++) begin : read_stage
    logic [3:0] fraction;
    logic       odd_first;
    logic [7:0] phase;

    if (t == ADDRESS_STAGE) begin : head
      always_ff @(posedge clk_stage[t]) begin
        fraction <= index_fraction;
        odd_first <= index_odd_first;
        phase <= index_phase;
      end
    end else begin : tail
      always_ff @(posedge clk_stage[t]) begin
        fraction <= read_stage[t-1].fraction;
        odd_first <= read_stage[t-1].odd_first;
        phase <= read_stage[t-1].phase;
      end
    end
  end

  logic [31:0] even_data_q;
  logic [31:0] odd_data_q;

  always_ff @(posedge clk_stage[DATA_STAGE]) begin
    even_data_q <= even_data;
    odd_data_q <= odd_data;
  end

  // interpolation and rotation table
  logic [15:0]        value_i;
  logic [15:0]        value_q;
  logic signed [15:0] c;
  logic signed [15:0] s;

  sau_lane_interp u_interp (
    .even_data(even_data_q),
    .odd_data(odd_data_q),
    .odd_first(read_stage[DATA_STAGE].odd_first),
    .fraction(read_stage[DATA_STAGE].fraction),
    .value_i(value_i),
    .value_q(value_q)
  );

  sau_lane_table u_table (
    .quadrant(read_stage[DATA_STAGE].phase[7:6]),
    .index(read_stage[DATA_STAGE].phase[5:0]),
    .c(c),
    .s(s)
  );

  logic signed [15:0] value_i_q;
  logic signed [15:0] value_q_q;
  logic signed [15:0] c_q;
  logic signed [15:0] s_q;

  always_ff @(posedge clk_stage[INTERP_STAGE]) begin
    value_i_q <= value_i;
    value_q_q <= value_q;
    c_q <= c;
    s_q <= s;
  end

  // rotation
  logic [16:0] result_i;
  logic [16:0] result_q;
  logic [16:0] result_i_q;
  logic [16:0] result_q_q;

  sau_lane_rotate u_rotate (
    .value_i(value_i_q),
    .value_q(value_q_q),
    .c(c_q),
    .s(s_q),
    .result_i(result_i),
    .result_q(result_q)
  );

  always_ff @(posedge clk_stage[ROTATE_STAGE]) begin
    result_i_q <= result_i;
    result_q_q <= result_q;
  end

  // contribution, zero when not valid
  always_ff @(posedge clk_stage[RESULT_STAGE]) begin
    res_i <= contributes_q[ROTATE_STAGE] ? result_i_q : 17'd0;
    res_q <= contributes_q[ROTATE_STAGE] ? result_q_q : 17'd0;
  end

  // Valid and pixel leave one stage ahead of the contribution, so that the
  // merge can register them at its input before it compares the pixels.
  assign res_pixel = pixel_stage[RESULT_STAGE-1].pixel;
  assign res_valid = valid_q[RESULT_STAGE-1];

endmodule
