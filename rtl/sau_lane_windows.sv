module sau_lane_windows
  import birch_sau_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               load_valid,
  input  logic               load_window,
  input  logic [1:0]         load_kind,
  input  logic [6:0]         load_word,
  input  logic [63:0]        load_data,
  input  logic               position_window,
  output logic signed [21:0] bx,
  output logic signed [21:0] by,
  output logic signed [21:0] bz,
  input  logic               index_window,
  output logic [23:0]        r0,
  output logic [15:0]        k,
  output logic [7:0]         first,
  output logic [7:0]         last,
  output logic               empty,
  input  logic               read_enable,
  input  logic [7:0]         even_address,
  input  logic [7:0]         odd_address,
  output logic [31:0]        even_data,
  output logic [31:0]        odd_data
);

  // geometry and range, one gated clock per beat kind and window
  for (genvar w = 0; w < 2; w++) begin : window
    logic        selected;
    logic        clk_geometry0;
    logic        clk_geometry1;
    logic        clk_range;
    logic [21:0] bx_q;
    logic [21:0] by_q;
    logic [21:0] bz_q;
    logic [23:0] r0_q;
    logic [15:0] k_q;
    logic [7:0]  first_q;
    logic [7:0]  last_q;
    logic        empty_q;

    assign selected = load_valid & (load_window == 1'(w));

    clock_gate u_gate_geometry0 (
      .clk(clk),
      .en(selected & (load_kind == LOAD_GEOMETRY0)),
      .test_en(test_mode),
      .gclk(clk_geometry0)
    );

    clock_gate u_gate_geometry1 (
      .clk(clk),
      .en(selected & (load_kind == LOAD_GEOMETRY1)),
      .test_en(test_mode),
      .gclk(clk_geometry1)
    );

    clock_gate u_gate_range (
      .clk(clk),
      .en(selected & (load_kind == LOAD_RANGE)),
      .test_en(test_mode),
      .gclk(clk_range)
    );

    always_ff @(posedge clk_geometry0) begin
      bx_q <= load_data[21:0];
      by_q <= load_data[43:22];
      k_q <= load_data[59:44];
    end

    always_ff @(posedge clk_geometry1) begin
      bz_q <= load_data[21:0];
      r0_q <= load_data[45:22];
    end

    always_ff @(posedge clk_range) begin
      first_q <= load_data[7:0];
      last_q <= load_data[15:8];
      empty_q <= load_data[16];
    end
  end

  assign bx = position_window ? window[1].bx_q : window[0].bx_q;
  assign by = position_window ? window[1].by_q : window[0].by_q;
  assign bz = position_window ? window[1].bz_q : window[0].bz_q;

  assign r0 = index_window ? window[1].r0_q : window[0].r0_q;
  assign k = index_window ? window[1].k_q : window[0].k_q;
  assign first = index_window ? window[1].first_q : window[0].first_q;
  assign last = index_window ? window[1].last_q : window[0].last_q;
  assign empty = index_window ? window[1].empty_q : window[0].empty_q;

  // sample band beside the SRAMs
  logic        samples;
  logic        clk_samples;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign samples = load_valid & (load_kind == LOAD_SAMPLES);

  clock_gate u_gate_samples (
    .clk(clk),
    .en(samples),
    .test_en(test_mode),
    .gclk(clk_samples)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= samples;
    end
  end

  always_ff @(posedge clk_samples) begin
    write_address <= {load_window, load_word};
    write_data <= load_data;
  end

  sram_2p_256x32 u_even (
    .clk(clk),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(write_data[31:0]),
    .rd_en(read_enable),
    .rd_addr(even_address),
    .rd_data(even_data)
  );

  sram_2p_256x32 u_odd (
    .clk(clk),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(write_data[63:32]),
    .rd_en(read_enable),
    .rd_addr(odd_address),
    .rd_data(odd_data)
  );

endmodule
