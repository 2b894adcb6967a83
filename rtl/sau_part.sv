module sau_part import birch_sau_pkg::*; (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                  scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0]           scan_out,
  input  logic [PITCH_BITS-1:0]                 cfg_pitch,
  input  logic [LANES_PER_PART-1:0]             op_valid,
  input  logic [LANES_PER_PART*PIXEL_BITS-1:0]  op_pixel,
  input  logic [LANES_PER_PART-1:0]             op_window,
  output logic [LANES_PER_PART-1:0]             res_valid,
  output logic [LANES_PER_PART*PIXEL_BITS-1:0]  res_pixel,
  output logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_i,
  output logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_q,
  input  logic                                  load_valid,
  input  logic [LANES_PER_PART-1:0]             load_lane,
  input  logic                                  load_window,
  input  logic [1:0]                            load_kind,
  input  logic [WORD_ADDR_BITS-1:0]             load_word,
  input  logic [63:0]                           load_data,
  input  logic                                  upd_valid,
  input  logic                                  upd_clear,
  input  logic [BANK_ADDR_BITS-1:0]             upd_addr,
  input  logic [MERGED_BITS-1:0]                upd_i,
  input  logic [MERGED_BITS-1:0]                upd_q,
  output logic                                  rd_valid,
  output logic [2*ACC_BITS-1:0]                 rd_data,
  output logic                                  wr_done
);

  logic rst_n_pin;
  logic rst_n_part;

  logic gclk_op;
  logic gclk_load;

  logic [PITCH_BITS-1:0]                 pitch;
  logic [LANES_PER_PART-1:0]             l0_valid;
  logic [LANES_PER_PART*PIXEL_BITS-1:0]  l0_pixel;
  logic [LANES_PER_PART-1:0]             l0_window;

  logic                      q0_valid;
  logic [LANES_PER_PART-1:0] q0_lane;
  logic                      q0_window;
  logic [1:0]                q0_kind;
  logic [WORD_ADDR_BITS-1:0] q0_word;
  logic [63:0]               q0_data;

  // scan is stitched in the layout
  assign scan_out = '0;

  // reset pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_pin <= 1'b0;
    end else begin
      rst_n_pin <= 1'b1;
    end
  end

  reset_test_mux u_reset_mux (
    .test_mode(test_mode),
    .rst_n_port(rst_n),
    .rst_n_func(rst_n_pin),
    .rst_n_out(rst_n_part)
  );

  // input pin registers
  clock_gate u_gate_op (.clk(clk), .en(|op_valid), .test_en(test_mode), .gclk(gclk_op));
  clock_gate u_gate_load (.clk(clk), .en(load_valid), .test_en(test_mode), .gclk(gclk_load));

  always_ff @(posedge clk or negedge rst_n_part) begin
    if (!rst_n_part) begin
      l0_valid <= '0;
      q0_valid <= 1'b0;
    end else begin
      l0_valid <= op_valid;
      q0_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    pitch <= cfg_pitch;
  end

  always_ff @(posedge gclk_op) begin
    l0_pixel <= op_pixel;
    l0_window <= op_window;
  end

  always_ff @(posedge gclk_load) begin
    q0_lane <= load_lane;
    q0_window <= load_window;
    q0_kind <= load_kind;
    q0_word <= load_word;
    q0_data <= load_data;
  end

  // lanes
  for (genvar l = 0; l < LANES_PER_PART; l++) begin : g_lane
    logic                    l21_valid;
    logic [PIXEL_BITS-1:0]   l21_pixel;
    logic [CONTRIB_BITS-1:0] l22_i;
    logic [CONTRIB_BITS-1:0] l22_q;
    logic                    gclk_pixel;
    logic                    gclk_result;

    sau_lane u_lane (
      .clk(clk),
      .rst_n(rst_n_part),
      .test_mode(test_mode),
      .cfg_pitch(pitch),
      .op_valid(l0_valid[l]),
      .op_pixel(l0_pixel[l*PIXEL_BITS +: PIXEL_BITS]),
      .op_window(l0_window[l]),
      .load_valid(q0_valid & q0_lane[l]),
      .load_window(q0_window),
      .load_kind(q0_kind),
      .load_word(q0_word),
      .load_data(q0_data),
      .res_valid(l21_valid),
      .res_pixel(l21_pixel),
      .res_i(l22_i),
      .res_q(l22_q)
    );

    // output pin registers, valid and pixel one edge ahead of the contribution
    logic                    l22_valid;
    logic [PIXEL_BITS-1:0]   l22_pixel;
    logic [CONTRIB_BITS-1:0] l23_i;
    logic [CONTRIB_BITS-1:0] l23_q;

    clock_gate u_gate_pixel (.clk(clk), .en(l21_valid), .test_en(test_mode), .gclk(gclk_pixel));
    clock_gate u_gate_result (.clk(clk), .en(l22_valid), .test_en(test_mode), .gclk(gclk_result));

    always_ff @(posedge clk or negedge rst_n_part) begin
      if (!rst_n_part) begin
        l22_valid <= 1'b0;
      end else begin
        l22_valid <= l21_valid;
      end
    end

    always_ff @(posedge gclk_pixel) begin
      l22_pixel <= l21_pixel;
    end

    always_ff @(posedge gclk_result) begin
      l23_i <= l22_i;
      l23_q <= l22_q;
    end

    assign res_valid[l] = l22_valid;
    assign res_pixel[l*PIXEL_BITS +: PIXEL_BITS] = l22_pixel;
    assign res_i[l*CONTRIB_BITS +: CONTRIB_BITS] = l23_i;
    assign res_q[l*CONTRIB_BITS +: CONTRIB_BITS] = l23_q;
  end

  // image bank
  sau_bank u_bank (
    .clk(clk),
    .rst_n(rst_n_part),
    .test_mode(test_mode),
    .upd_valid(upd_valid),
    .upd_clear(upd_clear),
    .upd_addr(upd_addr),
    .upd_i(upd_i),
    .upd_q(upd_q),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .wr_done(wr_done)
  );

endmodule
