`timescale 1ns / 1ps

module birch_sau_smoke_tb;
  import birch_sau_pkg::*;

  localparam int RECORD_WORDS = 8;
  localparam int OFFSET = 48;
  localparam int BURST = 16;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic test_mode = 1'b1;

  logic                     bundle_valid = 1'b0;
  logic                     bundle_ready;
  logic [OP_BITS*LANES-1:0] bundle_data = '0;
  logic                     pulse_valid = 1'b0;
  logic                     pulse_ready;
  logic [63:0]              pulse_data = '0;
  logic                     pulse_last = 1'b0;
  logic                     tile_valid;
  logic                     tile_ready = 1'b0;
  logic [63:0]              tile_data;
  logic                     tile_last;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  birch_sau dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .bundle_valid(bundle_valid),
    .bundle_ready(bundle_ready),
    .bundle_data(bundle_data),
    .pulse_valid(pulse_valid),
    .pulse_ready(pulse_ready),
    .pulse_data(pulse_data),
    .pulse_last(pulse_last),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks, axi_clk rising with every second clk edge
  always #3.333 clk = ~clk;

  always @(posedge clk) begin
    axi_clk <= ~axi_clk;
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // axi access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    check(s_axi_bresp == 2'b00, $sformatf("write response at 0x%03x", address));
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk); while (!s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    value = s_axi_rdata;
    check(s_axi_rresp == 2'b00, $sformatf("read response at 0x%03x", address));
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // sample m of lane l, Q is zero
  function automatic int sample_i(input int l, input int m);
    return 100 * (m + 1) + 7 * l;
  endfunction

  // records: window 0, w0 = 0, antenna OFFSET left of the tile
  task automatic send_beat(input logic [63:0] data, input logic last);
    @(posedge clk);
    #0.1;
    pulse_valid = 1'b1;
    pulse_data = data;
    pulse_last = last;
    do @(posedge clk); while (!pulse_ready);
    #0.1;
    pulse_valid = 1'b0;
    pulse_last = 1'b0;
  endtask

  task automatic send_record(input int l);
    logic [23:0] ax;
    ax = 24'(-OFFSET);
    send_beat(64'(l) | 64'(RECORD_WORDS) << 11, 1'b0);
    send_beat({16'd0, 24'd0, ax}, 1'b0);
    send_beat({16'd0, 24'd0, 24'd0}, 1'b0);
    for (int j = 0; j < RECORD_WORDS; j++) begin
      send_beat({16'd0, 16'(sample_i(l, 2*j + 1)), 16'd0, 16'(sample_i(l, 2*j))}, j == RECORD_WORDS - 1);
    end
  endtask

  // reference for a row-0 pixel with phase 0: R = OFFSET + 16 * column, f = 0
  int cos_value;
  int sin_value;
  longint expect_i [1024];
  longint expect_q [1024];

  task automatic account(input int l, input int pixel);
    int n;
    longint vi;
    n = (OFFSET + 16 * pixel) / 16;
    vi = sample_i(l, n);
    expect_i[pixel] += (vi * cos_value) >>> 15;
    expect_q[pixel] += (vi * sin_value) >>> 15;
  endtask

  function automatic logic [OP_BITS*LANES-1:0] parallel_bundle(input int pixel);
    logic [OP_BITS*LANES-1:0] data;
    data = '0;
    for (int l = 0; l < LANES; l++) begin
      data[l*OP_BITS +: OP_BITS] = 16'(pixel) | 16'h0800;
    end
    return data;
  endfunction

  task automatic send_bundle(input logic [OP_BITS*LANES-1:0] data);
    #0.1;
    bundle_valid = 1'b1;
    bundle_data = data;
    do @(posedge clk); while (!bundle_ready);
  endtask

  int refused = 0;

  always @(posedge clk) begin
    if (bundle_valid && !bundle_ready) begin
      refused <= refused + 1;
    end
  end

  logic [31:0] value;
  logic [31:0] first_accept;
  logic [31:0] first_write;
  int release_cycle;
  int spread_start;
  int spread_cycles;
  int ready_cycle;

  initial begin
    cos_value = int'($floor(32767.0 * $sin(3.14159265358979 * 127.0 / 256.0) + 0.5));
    sin_value = int'($floor(32767.0 * $sin(3.14159265358979 / 256.0) + 0.5));
    for (int p = 0; p < 1024; p++) begin
      expect_i[p] = 0;
      expect_q[p] = 0;
    end

    // Reset falls in test mode before the first clock edge, so that every
    // reset pin sees a falling edge even where the simulator starts it at 0.
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    check(!bundle_ready && !pulse_ready && !tile_valid, "ports idle in reset");
    while (!bundle_ready) @(posedge clk);
    ready_cycle = cycle;
    $display("bundle_ready rose %0d cycles after reset", ready_cycle - release_cycle);
    check(ready_cycle - release_cycle >= 256, "bundle_ready rose before the clear");

    axi_read(12'h000, value);
    check(value == 32'hB15A_0000 + LANES, "ID");

    // one record per lane
    for (int l = 0; l < LANES; l++) begin
      send_record(l);
    end
    repeat (10) @(posedge clk);
    axi_write(12'h004, 32'h2);

    // one bundle alone for the latency, then a pulse-parallel burst
    @(posedge clk);
    send_bundle(parallel_bundle(0));
    #0.1;
    bundle_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      account(l, 0);
    end
    repeat (60) @(posedge clk);

    refused = 0;
    for (int k = 0; k < BURST; k++) begin
      send_bundle(parallel_bundle(k % 8));
      for (int l = 0; l < LANES; l++) begin
        account(l, k % 8);
      end
    end

    #0.1;
    bundle_valid = 1'b0;
    check(refused == 0, $sformatf("pulse-parallel burst refused %0d times", refused));

    // spread bundles, two pixels in each bank, the last releasing every window
    spread_start = cycle;
    for (int k = 0; k < BURST; k++) begin
      logic [OP_BITS*LANES-1:0] data;
      for (int l = 0; l < LANES; l++) begin
        data[l*OP_BITS +: OP_BITS] = 16'(l) | 16'h0800 | (k == BURST - 1 ? 16'h1000 : 16'h0000);
        account(l, l);
      end
      send_bundle(data);
    end
    spread_cycles = cycle - spread_start;
    #0.1;
    bundle_valid = 1'b0;
    $display("%0d spread bundles accepted in %0d cycles", BURST, spread_cycles);
    check(spread_cycles <= 2 * BURST, "spread bundles slower than one every second cycle");
    repeat (80) @(posedge clk);

    // counters
    axi_read(12'h024, first_accept);
    axi_read(12'h02C, first_write);
    $display("first accept %0d, first write %0d, latency %0d", first_accept, first_write, first_write - first_accept);
    check(first_write - first_accept == 32'(LATENCY), "latency of a lone bundle");
    axi_read(12'h038, value);
    check(value == 2 * BURST + 1, $sformatf("PERF_BUNDLES %0d", value));
    axi_read(12'h034, value);
    check(value == LANES * (2 * BURST + 1), $sformatf("PERF_UPDATES %0d", value));
    axi_read(12'h028, value);
    axi_read(12'h024, first_accept);
    check(value - first_accept > 32'd60, "last accept after the burst");

    // a released window takes its next record
    send_record(3);
    check(1'b1, "record after release");

    // a wrong expectation must be caught
    if ($test$plusargs("corrupt")) begin
      expect_i[5] += 1;
    end

    // unload with a stalling tile port
    axi_write(12'h004, 32'h1);
    @(posedge clk);
    check(!bundle_ready, "bundle_ready low while unloading");
    axi_read(12'h008, value);
    check(value[0], "STATUS.UNLOADING");
    begin
      int beat;
      beat = 0;
      while (beat < 1024) begin
        @(posedge clk);
        if (tile_valid && tile_ready) begin
          check(tile_data[31:0] == 32'(expect_i[beat]) && tile_data[63:32] == 32'(expect_q[beat]),
                $sformatf("pixel %0d: got %0d/%0d, expected %0d/%0d", beat, $signed(tile_data[31:0]),
                          $signed(tile_data[63:32]), expect_i[beat], expect_q[beat]));
          check(tile_last == (beat == 1023), $sformatf("tile_last at pixel %0d", beat));
          beat++;
        end
        #0.1;
        tile_ready = ($urandom % 4) != 0;
      end
      #0.1;
      tile_ready = 1'b0;
    end
    $display("pixel 0: I %0d Q %0d, pixel 5: I %0d Q %0d", expect_i[0], expect_q[0], expect_i[5], expect_q[5]);
    repeat (4) @(posedge clk);
    check(bundle_ready, "bundle_ready back after the unload");
    axi_read(12'h008, value);
    check(value[1:0] == 2'b10, $sformatf("STATUS after the unload 0x%x", value));
    repeat (20) @(posedge clk);
    check(!tile_valid, "no beat after the tile");

    if (errors == 0) begin
      $display("birch_sau_smoke_tb PASSED");
    end else begin
      $display("birch_sau_smoke_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
