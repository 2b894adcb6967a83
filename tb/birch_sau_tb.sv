`timescale 1ns/1ps

module birch_sau_tb;

  import birch_sau_pkg::*;

  localparam int PIXELS = 1024;
  localparam int MAX_BUNDLES = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_GENERATIONS = 64;
  localparam int CLEAR_SLACK = 16;

  // a bundle is admitted 2 edges after it is accepted at the earliest, and its lanes read the window
  // ADMIT_TO_LANE_INPUT + LANE_SRAM_READ_STAGE edges after admission
  localparam int RELEASE_READ_EDGES = 2 + ADMIT_TO_LANE_INPUT + LANE_SRAM_READ_STAGE;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TILE_X0 = 12'h010;
  localparam logic [11:0] REG_TILE_Y0 = 12'h014;
  localparam logic [11:0] REG_TILE_PITCH = 12'h018;
  localparam logic [11:0] REG_PERF_CYCLE = 12'h020;
  localparam logic [11:0] REG_PERF_FIRST_ACCEPT = 12'h024;
  localparam logic [11:0] REG_PERF_LAST_ACCEPT = 12'h028;
  localparam logic [11:0] REG_PERF_FIRST_WRITE = 12'h02C;
  localparam logic [11:0] REG_PERF_LAST_WRITE = 12'h030;
  localparam logic [11:0] REG_PERF_UPDATES = 12'h034;
  localparam logic [11:0] REG_PERF_BUNDLES = 12'h038;

  localparam logic [31:0] CMD_UNLOAD = 32'h1;
  localparam logic [31:0] CMD_PERF_CLEAR = 32'h2;
  localparam logic [31:0] STATUS_UNLOADING = 32'h1;
  localparam logic [31:0] STATUS_TILE_DONE = 32'h2;
  localparam logic [31:0] STATUS_PULSE_ERR = 32'h4;
  localparam logic [31:0] ID_VALUE = 32'hB15A_0000 + LANES;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int PULSE_STEADY = 0;
  localparam int PULSE_BURSTY = 1;
  localparam int TILE_ALWAYS = 0;
  localparam int TILE_RANDOM = 1;
  localparam int TILE_HOLD_LAST = 2;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n;
  logic axi_rst_n;
  logic bundle_valid;
  logic bundle_ready;
  logic [16*LANES-1:0] bundle_data;
  logic pulse_valid;
  logic pulse_ready;
  logic [63:0] pulse_data;
  logic pulse_last;
  logic tile_valid;
  logic tile_ready;
  logic [63:0] tile_data;
  logic tile_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reset release as the interface states it
  logic checks_on = 1'b0;
  int unsigned cycle = 0;
  logic [1:0] core_sync;
  logic [31:0] perf_cycle;
  int unsigned core_edges;
  logic axi_sync1;
  logic axi_sync2;
  logic axi_sync3;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= 2'b00;
      perf_cycle <= '0;
      core_edges <= 0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
      if (core_sync[1])
        perf_cycle <= perf_cycle + 32'd1;
      if (core_edges < 1000000)
        core_edges <= core_edges + 1;
    end
  end

  always @(posedge axi_clk) begin
    axi_sync1 <= axi_rst_n && core_sync[1];
    axi_sync2 <= axi_sync1;
    axi_sync3 <= axi_sync2;
  end

  // PERF_CYCLE written by the current edge
  wire [31:0] stamp = core_sync[1] ? perf_cycle + 32'd1 : 32'd0;

  // edges at which the ports must be idle
  wire core_quiet = !rst_n || core_edges < 3;
  wire bundle_quiet = !rst_n || core_edges < 257;
  wire axi_quiet = !axi_sync2 && !axi_sync3;
  wire axi_resetting = !axi_sync1 || !axi_sync2 || !axi_sync3;

  // failures
  int tb_errors = 0;

  function automatic void fail(input string message);
    tb_errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // port checkers
  logic bundle_freeze = 1'b0;
  logic bundle_abort = 1'b0;
  logic pulse_abort = 1'b0;
  logic axi_abort = 1'b0;
  logic tile_armed = 1'b0;
  logic unload_in_clear = 1'b0;
  logic perf_clear_armed = 1'b0;
  logic [31:0] perf_clear_stamp = '0;
  logic [31:0] unload_stamp = '0;
  int bundle_transfers;
  int bundle_errors;
  int pulse_transfers;
  int pulse_errors;
  int tile_pixel;
  int tiles;
  int tile_errors;
  logic [31:0] tile_first_stamp;
  logic [31:0] tile_last_stamp;
  int axi_errors;
  int latency_errors;

  stream_checker #(
    .NAME("bundle"),
    .WIDTH(16 * LANES)
  ) u_bundle_checker (
    .clk(clk),
    .enable(checks_on),
    .quiet(bundle_quiet),
    .exempt(bundle_abort),
    .freeze(bundle_freeze && $signed(stamp - unload_stamp) > 0),
    .valid(bundle_valid),
    .ready(bundle_ready),
    .data(bundle_data),
    .transfers(bundle_transfers),
    .errors(bundle_errors)
  );

  stream_checker #(
    .NAME("pulse"),
    .WIDTH(65)
  ) u_pulse_checker (
    .clk(clk),
    .enable(checks_on),
    .quiet(core_quiet),
    .exempt(pulse_abort),
    .freeze(1'b0),
    .valid(pulse_valid),
    .ready(pulse_ready),
    .data({pulse_last, pulse_data}),
    .transfers(pulse_transfers),
    .errors(pulse_errors)
  );

  tile_checker u_tile_checker (
    .clk(clk),
    .enable(checks_on),
    .quiet(core_quiet),
    .armed(tile_armed),
    .stamp(stamp),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .pixel(tile_pixel),
    .tiles(tiles),
    .errors(tile_errors),
    .first_stamp(tile_first_stamp),
    .last_stamp(tile_last_stamp)
  );

  axi_checker u_axi_checker (
    .axi_clk(axi_clk),
    .enable(checks_on),
    .quiet(axi_quiet),
    .resetting(axi_resetting),
    .master_abort(axi_abort),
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
    .errors(axi_errors)
  );

  latency_checker #(
    .LANES(LANES)
  ) u_latency_checker (
    .clk(clk),
    .enable(checks_on),
    .quiet(core_quiet),
    .stamp(stamp),
    .bundle_valid(bundle_valid),
    .bundle_ready(bundle_ready),
    .bundle_data(bundle_data),
    .clear_armed(perf_clear_armed),
    .clear_stamp(perf_clear_stamp),
    .errors(latency_errors)
  );

  function automatic int error_total();
    return tb_errors + bundle_errors + pulse_errors + tile_errors + axi_errors + latency_errors;
  endfunction

  // case streams
  logic [127:0] bundle_file [MAX_BUNDLES + 1];
  logic [67:0] beat_file [MAX_BEATS + 1];
  logic [31:0] cfg_file [3];
  logic [31:0] count_file [4];
  string case_name;

  logic [16*LANES-1:0] bundle_words [MAX_BUNDLES];
  logic [64:0] beat_words [MAX_BEATS];
  int bundle_total;
  int beat_total;
  logic [31:0] case_x0;
  logic [31:0] case_y0;
  logic [31:0] case_pitch;
  int case_updates;
  int case_bundles;
  logic case_pulse_error;

  // stream bookkeeping from the ownership rules
  int record_total;
  int record_first_beat [MAX_RECORDS];
  int record_last_beat [MAX_RECORDS];
  int record_release [MAX_RECORDS];
  int record_of_beat [MAX_BEATS];
  int bundle_need [MAX_BUNDLES];
  int bundle_lanes [MAX_BUNDLES];

  // stream drivers
  int bundle_next;
  int bundle_limit;
  int bundle_gap = 0;
  logic bundle_run = 1'b0;
  logic bundle_taken;
  logic [31:0] bundle_taken_stamp;
  logic [31:0] accept_stamp [MAX_BUNDLES];

  int beat_next;
  int beat_limit;
  int pulse_gap = 0;
  int pulse_mode = PULSE_STEADY;
  int burst_left = 0;
  int idle_left = 0;
  int pulse_stall = 0;
  int bundles_sent = 0;
  int beats_sent = 0;
  int bundle_stall = 0;
  int freeze_tiles = 0;
  logic pulse_run = 1'b0;
  logic pulse_taken;
  logic [31:0] pulse_taken_stamp;
  logic [31:0] beat_stamp [MAX_BEATS];

  int tile_mode = TILE_ALWAYS;
  int tile_percent = 100;
  logic tile_release = 1'b0;

  event step_event;

  always @(posedge clk) begin
    bundle_taken <= bundle_valid && bundle_ready;
    bundle_taken_stamp <= stamp;
    pulse_taken <= pulse_valid && pulse_ready;
    pulse_taken_stamp <= stamp;
  end

  function automatic logic pulse_slot_open();
    if (pulse_mode == PULSE_STEADY)
      return $urandom_range(99) >= pulse_gap;
    if (burst_left > 0) begin
      burst_left--;
      return 1'b1;
    end
    if (idle_left > 0) begin
      idle_left--;
      return 1'b0;
    end
    burst_left = $urandom_range(23);
    idle_left = $urandom_range(40, 1);
    return 1'b1;
  endfunction

  // a record header may pass only after the read of the bundle that released its window
  function automatic void check_header(input int beat, input logic [31:0] at);
    int record;
    int release_bundle;
    record = record_of_beat[beat];
    if (record < 0 || record_first_beat[record] != beat)
      return;
    release_bundle = record_release[record];
    if (release_bundle < 0)
      return;
    if (release_bundle >= bundle_next || $signed(at - accept_stamp[release_bundle]) <= RELEASE_READ_EDGES)
      fail($sformatf("header of record %0d (beat %0d) taken at PERF_CYCLE %0d, before the read of bundle %0d (accepted at %0d) that releases its window",
                     record, beat, at, release_bundle, release_bundle < bundle_next ? accept_stamp[release_bundle] : 0));
  endfunction

  // every negedge: bundles, then pulse beats, then tile_ready
  always @(negedge clk) begin
    if (bundle_taken && bundle_valid) begin
      accept_stamp[bundle_next] = bundle_taken_stamp;
      bundle_next++;
      bundles_sent++;
    end
    if (bundle_valid && !bundle_taken)
      bundle_stall++;
    else
      bundle_stall = 0;
    if (bundle_abort) begin
      bundle_valid = 1'b0;
    end else if (!(bundle_valid && !bundle_taken)) begin
      if (bundle_run && bundle_next < bundle_limit && $urandom_range(99) >= bundle_gap) begin
        bundle_valid = 1'b1;
        bundle_data = bundle_words[bundle_next];
      end else begin
        bundle_valid = 1'b0;
      end
    end

    if (pulse_taken && pulse_valid) begin
      beat_stamp[beat_next] = pulse_taken_stamp;
      check_header(beat_next, pulse_taken_stamp);
      beat_next++;
      beats_sent++;
    end
    if (pulse_valid && !pulse_taken)
      pulse_stall++;
    else
      pulse_stall = 0;
    if (pulse_abort) begin
      pulse_valid = 1'b0;
    end else if (!(pulse_valid && !pulse_taken)) begin
      if (pulse_run && beat_next < beat_limit && pulse_slot_open()) begin
        pulse_valid = 1'b1;
        {pulse_last, pulse_data} = beat_words[beat_next];
      end else begin
        pulse_valid = 1'b0;
      end
    end

    // ready must stay low from the unload command to the first beat
    if (bundle_freeze && (tile_pixel != 0 || tiles != freeze_tiles))
      bundle_freeze = 1'b0;

    case (tile_mode)
      TILE_RANDOM: tile_ready = $urandom_range(99) < tile_percent;
      TILE_HOLD_LAST: tile_ready = tile_pixel < 1023 || tile_release;
      default: tile_ready = 1'b1;
    endcase

    -> step_event;
  end

  task automatic step(input int count = 1);
    repeat (count) @(step_event);
  endtask

  // AXI master, acting just after rising edges of axi_clk
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic b_taken;
  logic r_taken;
  logic [1:0] b_resp_seen;
  logic [1:0] r_resp_seen;
  logic [31:0] r_data_seen;
  logic [31:0] axi_edge_stamp;
  int response_delay = 0;
  int response_hold = 0;

  always @(posedge axi_clk) begin
    aw_taken <= s_axi_awvalid && s_axi_awready;
    w_taken <= s_axi_wvalid && s_axi_wready;
    ar_taken <= s_axi_arvalid && s_axi_arready;
    b_taken <= s_axi_bvalid && s_axi_bready;
    r_taken <= s_axi_rvalid && s_axi_rready;
    b_resp_seen <= s_axi_bresp;
    r_resp_seen <= s_axi_rresp;
    r_data_seen <= s_axi_rdata;
    axi_edge_stamp <= stamp;
  end

  task automatic axi_step();
    @(step_event);
    while (!axi_clk)
      @(step_event);
  endtask

  task automatic axi_master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  logic [31:0] write_stamp;
  logic [31:0] response_stamp;
  logic [31:0] read_stamp;
  logic [31:0] read_response_stamp;

  // one process per direction, so the access code is built once and not at every caller
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobes;
  logic [1:0] write_response;
  logic write_aborted;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  logic read_aborted;
  event write_start;
  event write_end;
  event read_start;
  event read_end;

  initial forever begin
    @(write_start);
    axi_write_access(write_address, write_data, write_strobes, write_response, write_aborted);
    -> write_end;
  end

  initial forever begin
    @(read_start);
    axi_read_access(read_address, read_data, read_response, read_aborted);
    -> read_end;
  end

  // returns with aborted set when a reset abandons the access
  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] response, output logic aborted);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    -> write_start;
    @(write_end);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output logic aborted);
    read_address = address;
    -> read_start;
    @(read_end);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  task automatic axi_write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                  output logic [1:0] response, output logic aborted);
    logic address_done;
    logic data_done;
    int waited;
    aborted = 1'b0;
    if (!axi_clk)
      axi_step();
    if (axi_abort) begin
      aborted = 1'b1;
      return;
    end
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    address_done = 1'b0;
    data_done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_step();
      if (axi_abort) begin
        aborted = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (aw_taken && !address_done) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken && !data_done) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (++waited > 200) begin
        fail($sformatf("write to 0x%03h not taken in 200 axi_clk cycles", address));
        aborted = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // the slot acts at the next axi_clk edge
    write_stamp = axi_edge_stamp + 32'd2;
    if (address == REG_CMD && strobes[0] && data[1]) begin
      perf_clear_stamp = write_stamp;
      perf_clear_armed = 1'b1;
    end
    if (address == REG_CMD && strobes[0] && data[0])
      unload_stamp = write_stamp;

    repeat (response_hold + $urandom_range(response_delay)) begin
      axi_step();
      if (axi_abort) begin
        aborted = 1'b1;
        return;
      end
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      if (axi_abort && !b_taken) begin
        aborted = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("write to 0x%03h got no response in 200 axi_clk cycles", address));
        aborted = 1'b1;
        s_axi_bready = 1'b0;
        return;
      end
    end while (!b_taken);
    s_axi_bready = 1'b0;
    response = b_resp_seen;
    response_stamp = axi_edge_stamp;
  endtask

  task automatic axi_read_access(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output logic aborted);
    int waited;
    aborted = 1'b0;
    if (!axi_clk)
      axi_step();
    if (axi_abort) begin
      aborted = 1'b1;
      return;
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    do begin
      axi_step();
      if (axi_abort) begin
        aborted = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("read of 0x%03h not taken in 200 axi_clk cycles", address));
        aborted = 1'b1;
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!ar_taken);
    s_axi_arvalid = 1'b0;
    read_stamp = axi_edge_stamp;

    repeat (response_hold + $urandom_range(response_delay)) begin
      axi_step();
      if (axi_abort) begin
        aborted = 1'b1;
        return;
      end
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      if (axi_abort && !r_taken) begin
        aborted = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("read of 0x%03h got no data in 200 axi_clk cycles", address));
        aborted = 1'b1;
        s_axi_rready = 1'b0;
        return;
      end
    end while (!r_taken);
    s_axi_rready = 1'b0;
    data = r_data_seen;
    response = r_resp_seen;
    read_response_stamp = axi_edge_stamp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    logic aborted;
    axi_write_raw(address, data, strobes, response, aborted);
    if (!aborted && response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic aborted;
    axi_read_raw(address, data, response, aborted);
    if (!aborted && response !== OKAY)
      fail($sformatf("read of 0x%03h answered %b, expected OKAY", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // waits
  task automatic wait_bundles_done(input int limit, input string what);
    int waited = 0;
    while (bundle_next < bundle_limit) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("%s: bundles stop at %0d of %0d (bundle_ready %b)", what, bundle_next, bundle_limit,
                       bundle_ready));
        return;
      end
    end
  endtask

  task automatic wait_streams_done(input int limit, input string what);
    int waited = 0;
    while (bundle_next < bundle_limit || beat_next < beat_limit) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("%s: streams stop at bundle %0d of %0d and beat %0d of %0d (bundle_ready %b pulse_ready %b)",
                       what, bundle_next, bundle_limit, beat_next, beat_limit, bundle_ready, pulse_ready));
        return;
      end
    end
  endtask

  // pulse stream waits at a window or ends
  task automatic wait_pulse_blocked(input int limit);
    int waited = 0;
    while (beat_next < beat_limit && pulse_stall < 8) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("pulse stream neither ends nor waits, at beat %0d", beat_next));
        return;
      end
    end
  endtask

  task automatic wait_bundle_ready(input int limit, input string what);
    int waited = 0;
    while (bundle_ready !== 1'b1) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("%s: bundle_ready stays low for %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // resets, driven at negedges of clk
  task automatic drivers_idle();
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    bundle_valid = 1'b0;
    bundle_data = '0;
    pulse_valid = 1'b0;
    pulse_data = '0;
    pulse_last = 1'b0;
    tile_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_master_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic hold_resets(input logic core, input logic axi, input int cycles);
    release_resets(core ? cycles : 0, axi ? cycles : 0);
  endtask

  // both fall at one negedge and each rises after its own count, 0 leaving that reset alone;
  // with master_lag the AXI master goes on until the AXI domain's reset asserts
  task automatic release_resets(input int core_cycles, input int axi_cycles, input logic master_lag = 1'b0);
    if (core_cycles > 0) begin
      rst_n = 1'b0;
      bundle_abort = 1'b1;
      pulse_abort = 1'b1;
      bundle_run = 1'b0;
      pulse_run = 1'b0;
      tile_armed = 1'b0;
      bundle_freeze = 1'b0;
      perf_clear_armed = 1'b0;
    end
    if (axi_cycles > 0)
      axi_rst_n = 1'b0;
    if (!master_lag) begin
      axi_abort = 1'b1;
      axi_master_idle();
    end
    for (int i = 1; i <= core_cycles || i <= axi_cycles; i++) begin
      step();
      if (!axi_abort && axi_sync2 === 1'b0) begin
        axi_abort = 1'b1;
        axi_master_idle();
      end
      if (i == core_cycles) begin
        rst_n = 1'b1;
        bundle_abort = 1'b0;
        pulse_abort = 1'b0;
      end
      if (i == axi_cycles)
        axi_rst_n = 1'b1;
    end
    axi_abort = 1'b0;
  endtask

  // an access taken after a reset fell gets no response after the AXI domain's reset asserts;
  // one that transfers at the asserting edge itself completes, as the interface allows
  logic request_in_reset = 1'b0;

  always @(posedge axi_clk) begin
    if (checks_on && request_in_reset && axi_sync2 !== 1'b1
        && (s_axi_bvalid === 1'b1 && s_axi_bready || s_axi_rvalid === 1'b1 && s_axi_rready))
      fail($sformatf("%s: a response (bvalid %b, rvalid %b with 0x%08h) to an access taken after the reset fell",
                     case_name, s_axi_bvalid, s_axi_rvalid, s_axi_rdata));
    if (axi_quiet)
      request_in_reset <= 1'b0;
    else if (checks_on && (!rst_n || !axi_rst_n)
             && (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1
                 || s_axi_arvalid && s_axi_arready === 1'b1))
      request_in_reset <= 1'b1;
  end

  // the negedge after the clk domain's release edge, 2 clk edges after rst_n rose
  task automatic wait_core_release();
    while (core_sync[1] !== 1'b1)
      step();
  endtask

  // the negedge after the AXI domain's release edge, with axi_clk high, so that
  // an access started here is sampled by the first axi_clk edge out of reset
  task automatic wait_axi_release();
    while (!(axi_clk && axi_sync2 === 1'b1))
      step();
  endtask

  task automatic power_up();
    drivers_idle();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(8);
    checks_on = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_bundle_ready(600, "after reset");
  endtask

  // loads a case and works out which records each bundle reads
  task automatic load_case(input string name);
    load_streams(name);
    load_expect(name);
  endtask

  task automatic load_expect(input string name);
    u_tile_checker.expect_file({"tests/cases/", name, ".expect.hex"});
  endtask

  task automatic load_streams(input string name);
    string stem;
    case_name = name;
    stem = {"tests/cases/", name};
    $readmemh({stem, ".bundles.hex"}, bundle_file);
    $readmemh({stem, ".pulses.hex"}, beat_file);
    $readmemh({stem, ".cfg.hex"}, cfg_file);
    $readmemh({stem, ".counts.hex"}, count_file);

    bundle_total = int'(bundle_file[0]);
    beat_total = int'(beat_file[0]);
    if (bundle_total <= 0 || bundle_total >= MAX_BUNDLES || beat_total <= 0 || beat_total >= MAX_BEATS) begin
      fail($sformatf("case %s: cannot read its streams (%0d bundles, %0d beats)", name, bundle_total, beat_total));
      bundle_total = 0;
      beat_total = 0;
    end
    for (int i = 0; i < bundle_total; i++)
      bundle_words[i] = bundle_file[i + 1];
    for (int i = 0; i < beat_total; i++)
      beat_words[i] = beat_file[i + 1][64:0];
    case_x0 = cfg_file[0];
    case_y0 = cfg_file[1];
    case_pitch = cfg_file[2];
    case_updates = int'(count_file[0]);
    case_bundles = int'(count_file[1]);
    case_pulse_error = count_file[3][0];
    analyse_streams();
    note($sformatf("case %s: %0d bundles, %0d beats, %0d records, %0d updates", name, bundle_total, beat_total,
                   record_total, case_updates));
  endtask

  // appends a bundle or a record of the bench's own to the loaded streams
  task automatic append_bundle(input logic [16*LANES-1:0] data);
    bundle_words[bundle_total] = data;
    bundle_total++;
  endtask

  task automatic append_beat(input logic [63:0] data, input logic last);
    beat_words[beat_total] = {last, data};
    beat_total++;
  endtask

  task automatic prepend_bundle(input logic [16*LANES-1:0] data);
    for (int i = bundle_total; i > 0; i--)
      bundle_words[i] = bundle_words[i - 1];
    bundle_words[0] = data;
    bundle_total++;
  endtask

  function automatic logic [63:0] header_beat(input int lane, input int window, input int first_word, input int words);
    return 64'(lane) | (64'(window) << 3) | (64'(first_word) << 4) | (64'(words) << 11);
  endfunction

  function automatic logic [15:0] operation(input int pixel, input int window, input logic last_use);
    return 16'(pixel) | (16'(window) << OP_WINDOW_BIT) | (16'd1 << OP_ACTIVE_BIT) | (16'(last_use) << OP_LAST_USE_BIT);
  endfunction

  // records follow pulse_last, and the n-th record of a window is read by the bundles of its n-th use
  function automatic void analyse_streams();
    int records_of [LANES][2][MAX_GENERATIONS];
    int record_count [LANES][2];
    int released_by [LANES][2][MAX_GENERATIONS];
    int use_count [LANES][2];
    int record_lane [MAX_RECORDS];
    int record_window [MAX_RECORDS];
    int generation [MAX_RECORDS];
    logic in_record;
    int lane;
    int window;
    logic [15:0] op;

    foreach (record_count[l, w]) begin
      record_count[l][w] = 0;
      use_count[l][w] = 0;
    end
    record_total = 0;
    in_record = 1'b0;
    for (int beat = 0; beat < beat_total; beat++) begin
      if (!in_record) begin
        lane = int'(beat_words[beat][2:0]);
        window = int'(beat_words[beat][3]);
        record_first_beat[record_total] = beat;
        record_lane[record_total] = lane;
        record_window[record_total] = window;
        generation[record_total] = record_count[lane][window];
        records_of[lane][window][record_count[lane][window]] = record_total;
        record_count[lane][window]++;
        in_record = 1'b1;
      end
      record_of_beat[beat] = record_total;
      if (beat_words[beat][64]) begin
        record_last_beat[record_total] = beat;
        record_total++;
        in_record = 1'b0;
      end
    end
    if (in_record)
      fail($sformatf("case %s: pulse stream ends inside a record", case_name));

    for (int b = 0; b < bundle_total; b++) begin
      bundle_need[b] = -1;
      bundle_lanes[b] = 0;
      for (int l = 0; l < LANES; l++) begin
        op = bundle_words[b][16*l +: 16];
        if (!op[OP_ACTIVE_BIT])
          continue;
        window = int'(op[OP_WINDOW_BIT]);
        bundle_lanes[b]++;
        if (use_count[l][window] >= record_count[l][window]) begin
          fail($sformatf("case %s: bundle %0d reads lane %0d window %0d, which no record fills", case_name, b, l,
                         window));
          continue;
        end
        if (records_of[l][window][use_count[l][window]] > bundle_need[b])
          bundle_need[b] = records_of[l][window][use_count[l][window]];
        if (op[OP_LAST_USE_BIT]) begin
          released_by[l][window][use_count[l][window]] = b;
          use_count[l][window]++;
        end
      end
    end

    for (int r = 0; r < record_total; r++) begin
      lane = record_lane[r];
      window = record_window[r];
      if (generation[r] == 0)
        record_release[r] = -1;
      else if (generation[r] - 1 < use_count[lane][window])
        record_release[r] = released_by[lane][window][generation[r] - 1];
      else
        record_release[r] = MAX_BUNDLES;
    end
  endfunction

  // bundles written once the streams stop at a held beat and bundle
  function automatic int settled_updates(input int beat_hold, input int bundle_hold);
    int record = 0;
    int bundle = 0;
    int updates = 0;
    logic moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      while (record < record_total && record_last_beat[record] < beat_hold && record_release[record] < bundle) begin
        record++;
        moved = 1'b1;
      end
      while (bundle < bundle_total && bundle < bundle_hold && bundle_need[bundle] < record) begin
        updates += bundle_lanes[bundle];
        bundle++;
        moved = 1'b1;
      end
    end
    return updates;
  endfunction

  // case steps
  task automatic configure();
    reg_write(REG_TILE_X0, case_x0);
    reg_write(REG_TILE_Y0, case_y0);
    reg_write(REG_TILE_PITCH, case_pitch);
    reg_expect(REG_TILE_X0, case_x0, "TILE_X0 after configuration");
    reg_expect(REG_TILE_Y0, case_y0, "TILE_Y0 after configuration");
    reg_expect(REG_TILE_PITCH, case_pitch, "TILE_PITCH after configuration");
  endtask

  task automatic perf_clear();
    reg_write(REG_CMD, CMD_PERF_CLEAR);
  endtask

  task automatic streams_from_start();
    bundle_next = 0;
    beat_next = 0;
    bundle_limit = bundle_total;
    beat_limit = beat_total;
    burst_left = 0;
    idle_left = 0;
  endtask

  // pulses first until they wait for a window, then both
  task automatic stream_loaded_first(input int limit);
    streams_from_start();
    pulse_run = 1'b1;
    wait_pulse_blocked(limit);
    step(60);
    bundle_run = 1'b1;
    wait_streams_done(limit, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
  endtask

  task automatic stream_together(input int limit);
    streams_from_start();
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    wait_streams_done(limit, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
  endtask

  task automatic start_unload();
    tile_armed = 1'b1;
    reg_write(REG_CMD, CMD_UNLOAD);
  endtask

  // bundle_ready is watched from the edge after the command
  task automatic unload_at_once();
    unload_stamp = stamp + 32'd1000000;
    freeze_tiles = tiles;
    bundle_freeze = 1'b1;
    start_unload();
  endtask

  task automatic wait_tile(input int limit, input string what);
    wait_tile_from(tiles, limit, what);
  endtask

  task automatic wait_tile_from(input int start_tiles, input int limit, input string what);
    int waited = 0;
    while (tiles == start_tiles && tile_armed) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("%s: tile stops at pixel %0d (tile_valid %b)", what, tile_pixel, tile_valid));
        break;
      end
    end
    step();
    tile_armed = 1'b0;
    bundle_freeze = 1'b0;
    step();
    if (tiles != start_tiles && $signed(tile_first_stamp - unload_stamp) <= 0)
      fail($sformatf("%s: first tile beat at PERF_CYCLE %0d, not after the command at %0d", what,
                     tile_first_stamp, unload_stamp));
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    reg_expect(REG_STATUS, expected, {what, ": STATUS"});
  endtask

  // unloads, compares, reads the counters and clears STATUS
  task automatic finish_tile(input int updates, input int bundles, input logic pulse_error, input logic exact_first,
                             input logic exact_last, input int limit);
    logic [31:0] status;
    logic [31:0] perf [7];
    int start_tiles = tiles;
    unload_at_once();
    reg_read(REG_STATUS, status);
    if (!status[0] && tiles == start_tiles)
      fail($sformatf("%s: STATUS.UNLOADING is 0 right after the unload command was answered", case_name));
    wait_tile(limit, case_name);
    wait_bundle_ready(64, {case_name, " after its tile"});
    read_perf(perf);
    if (perf[5] !== updates)
      fail($sformatf("%s: PERF_UPDATES is %0d, the model counts %0d", case_name, perf[5], updates));
    if (perf[6] !== bundles)
      fail($sformatf("%s: PERF_BUNDLES is %0d, the model counts %0d", case_name, perf[6], bundles));
    u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], exact_first, exact_last,
                              tile_first_stamp);
    check_status(STATUS_TILE_DONE | (pulse_error ? STATUS_PULSE_ERR : 0), case_name);
    reg_write(REG_STATUS, STATUS_TILE_DONE | STATUS_PULSE_ERR);
    check_status(0, {case_name, " after the clear"});
  endtask

  task automatic read_perf(output logic [31:0] perf [7]);
    reg_read(REG_PERF_CYCLE, perf[0]);
    reg_read(REG_PERF_FIRST_ACCEPT, perf[1]);
    reg_read(REG_PERF_LAST_ACCEPT, perf[2]);
    reg_read(REG_PERF_FIRST_WRITE, perf[3]);
    reg_read(REG_PERF_LAST_WRITE, perf[4]);
    reg_read(REG_PERF_UPDATES, perf[5]);
    reg_read(REG_PERF_BUNDLES, perf[6]);
  endtask

  task automatic read_figure(output real rate, output logic [31:0] perf [7]);
    read_perf(perf);
    rate = real'(perf[5]) / real'(perf[4] - perf[3] + 32'd1);
  endtask

  // the whole of one case with the given stream pace
  task automatic run_case(input string name, input logic loaded_first, input int limit);
    load_case(name);
    configure();
    perf_clear();
    if (loaded_first)
      stream_loaded_first(limit);
    else
      stream_together(limit);
    finish_tile(case_updates, case_bundles, case_pulse_error, loaded_first, 1'b0, 4 * PIXELS + 400);
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] id;
    logic [31:0] perf [7];
    logic [31:0] status;
    real rate;
    int latency;
    power_up();
    reg_read(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
    $display("FIGURE lanes %0d", id[7:0]);

    load_case("workload");
    configure();
    perf_clear();
    stream_loaded_first(20000);

    unload_at_once();
    wait_tile(PIXELS + 400, case_name);
    read_perf(perf);
    rate = real'(perf[5]) / real'(perf[4] - perf[3] + 32'd1);
    latency = int'(perf[3] - perf[1]);
    note($sformatf("PERF_UPDATES %0d over PERF_LAST_WRITE %0d - PERF_FIRST_WRITE %0d + 1 = %0d cycles",
                   perf[5], perf[4], perf[3], perf[4] - perf[3] + 32'd1));
    $display("FIGURE parallel_updates_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("latency is %0d, expected %0d", latency, LATENCY));
    if (perf[5] !== case_updates)
      fail($sformatf("PERF_UPDATES is %0d, the model counts %0d", perf[5], case_updates));
    if (perf[6] !== case_bundles)
      fail($sformatf("PERF_BUNDLES is %0d, the model counts %0d", perf[6], case_bundles));
    u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], 1'b1, 1'b0, tile_first_stamp);
    reg_read(REG_STATUS, status);
    if (status !== STATUS_TILE_DONE)
      fail($sformatf("STATUS reads 0x%08h after the tile, expected TILE_DONE alone", status));
  endtask

  task automatic test_spread();
    logic [31:0] perf [7];
    real rate;
    power_up();
    load_case("spread");
    configure();
    perf_clear();
    stream_loaded_first(20000);
    unload_at_once();
    wait_tile(PIXELS + 400, case_name);
    read_figure(rate, perf);
    note($sformatf("PERF_UPDATES %0d over PERF_LAST_WRITE %0d - PERF_FIRST_WRITE %0d + 1 = %0d cycles",
                   perf[5], perf[4], perf[3], perf[4] - perf[3] + 32'd1));
    $display("FIGURE spread_updates_per_cycle %0.3f", rate);
    if (perf[5] !== case_updates || perf[6] !== case_bundles)
      fail($sformatf("PERF_UPDATES %0d and PERF_BUNDLES %0d, the model counts %0d and %0d", perf[5], perf[6],
                     case_updates, case_bundles));
    u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], 1'b1, 1'b0, tile_first_stamp);
  endtask

  task automatic test_random();
    power_up();
    bundle_gap = 30;
    tile_mode = TILE_RANDOM;
    tile_percent = 60;
    response_delay = 3;
    run_case("random", 1'b0, 20000);
  endtask

  task automatic test_pulse_errors();
    logic [31:0] status;
    power_up();
    load_case("pulse_errors");
    configure();
    perf_clear();
    stream_together(20000);
    step(100);
    reg_read(REG_STATUS, status);
    if (status !== STATUS_PULSE_ERR)
      fail($sformatf("STATUS reads 0x%08h after the stream, expected PULSE_ERR alone", status));
    reg_write(REG_STATUS, STATUS_PULSE_ERR);
    check_status(0, "PULSE_ERR after its clear");
    finish_tile(case_updates, case_bundles, 1'b0, 1'b0, 1'b0, PIXELS + 400);
  endtask


  // own records at the tile origin with k = 0 and constant samples, so phase is 0
  // and the aimed pixel reads sample 0 with f = 0
  function automatic longint range_of(input int pixel);
    longint dx;
    longint dy;
    longint square;
    longint root;
    dx = longint'(pixel % 32) * longint'(case_pitch[11:0]);
    dy = longint'(pixel / 32) * longint'(case_pitch[11:0]);
    square = dx * dx + dy * dy;
    root = 0;
    for (int b = 31; b >= 0; b--)
      if ((root | (64'd1 << b)) * (root | (64'd1 << b)) <= square)
        root = root | (64'd1 << b);
    return root;
  endfunction

  task automatic append_aimed_record(input int lane, input int window, input int pixel, input logic [15:0] sample_i,
                                     input logic [15:0] sample_q);
    longint r0;
    r0 = range_of(pixel);
    append_beat(header_beat(lane, window, 0, 1), 1'b0);
    append_beat({16'd0, case_y0[23:0], case_x0[23:0]}, 1'b0);
    append_beat({16'd0, r0[23:0], 24'd0}, 1'b0);
    append_beat({sample_q, sample_i, sample_q, sample_i}, 1'b1);
  endtask

  function automatic longint table_entry(input int j);
    return longint'($floor(32767.0 * $sin(3.141592653589793 * real'(2 * j + 1) / 256.0) + 0.5));
  endfunction

  task automatic expect_aimed(input int pixel, input logic [15:0] sample_i, input logic [15:0] sample_q);
    longint c;
    longint s;
    longint value_i;
    longint value_q;
    longint contribution_i;
    longint contribution_q;
    c = table_entry(63);
    s = table_entry(0);
    value_i = longint'($signed(sample_i));
    value_q = longint'($signed(sample_q));
    contribution_i = (value_i * c - value_q * s) >>> 15;
    contribution_q = (value_i * s + value_q * c) >>> 15;
    u_tile_checker.expect_add(pixel, contribution_i[31:0], contribution_q[31:0]);
  endtask

  function automatic logic [16*LANES-1:0] lane_bundle(input int lane, input logic [15:0] op);
    logic [16*LANES-1:0] data = '0;
    data[16*lane +: 16] = op;
    return data;
  endfunction

  task automatic check_case_perf(input int updates, input int bundles, input logic exact_first);
    logic [31:0] perf [7];
    read_perf(perf);
    if (perf[5] !== updates || perf[6] !== bundles)
      fail($sformatf("%s: PERF_UPDATES %0d and PERF_BUNDLES %0d, expected %0d and %0d", case_name, perf[5],
                     perf[6], updates, bundles));
    u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], exact_first, 1'b0,
                              tile_first_stamp);
  endtask

  task automatic clear_status(input logic [31:0] expected);
    check_status(expected, case_name);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(0, {case_name, " after the clear"});
  endtask

  task automatic test_unload();
    int waited;
    logic [31:0] status;
    logic [31:0] last_write;
    power_up();
    tile_mode = TILE_RANDOM;
    tile_percent = 70;

    // a burst that fills one bank queue, unloaded at once
    load_case("unload_burst");
    configure();
    perf_clear();
    stream_together(20000);
    unload_at_once();
    waited = 0;
    while (tile_pixel == 0 && tiles == freeze_tiles && waited < 4000) begin
      step();
      waited++;
    end
    check_case_perf(case_updates, case_bundles, 1'b0);

    // the next tile's first bundle waits through the sweep, aimed at the last pixel swept
    perf_clear();
    load_streams("unload_parallel");
    configure();
    append_aimed_record(0, 1, PIXELS - 1, 16'sd12000, -16'sd7000);
    prepend_bundle(lane_bundle(0, operation(PIXELS - 1, 1, 1'b1)));
    analyse_streams();
    streams_from_start();
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    wait_tile(2 * PIXELS + 400, "unload_burst");
    clear_status(STATUS_TILE_DONE);

    // a final pulse-parallel bundle, unloaded at once
    load_expect("unload_parallel");
    expect_aimed(PIXELS - 1, 16'sd12000, -16'sd7000);
    wait_streams_done(20000, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    unload_at_once();
    wait_tile(2 * PIXELS + 400, case_name);
    check_case_perf(case_updates + 1, case_bundles + 1, 1'b0);
    clear_status(STATUS_TILE_DONE);

    // the last bundle waits for a record held back until after the command
    load_streams("unload_burst");
    configure();
    perf_clear();
    append_aimed_record(0, 1, 517, -16'sd20000, 16'sd9000);
    append_bundle(lane_bundle(0, operation(517, 1, 1'b1)));
    analyse_streams();
    load_expect("unload_burst");
    expect_aimed(517, -16'sd20000, 16'sd9000);
    streams_from_start();
    beat_limit = beat_total - 4;
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    wait_streams_done(20000, case_name);
    unload_at_once();
    for (int i = 0; i < 200; i++) begin
      step();
      if (tile_valid !== 1'b0 || tile_pixel != 0)
        fail("the sweep started while an accepted bundle waits for its record");
      if (bundle_ready !== 1'b0)
        fail("bundle_ready is high while the unload waits for an accepted bundle");
    end
    reg_read(REG_STATUS, status);
    if (status !== STATUS_UNLOADING)
      fail($sformatf("STATUS reads 0x%08h while the unload waits, expected UNLOADING alone", status));
    beat_limit = beat_total;
    wait_tile(2 * PIXELS + 400, "held record");
    pulse_run = 1'b0;
    bundle_run = 1'b0;
    check_case_perf(case_updates + 1, case_bundles + 1, 1'b0);
    reg_read(REG_PERF_LAST_WRITE, last_write);
    if ($signed(last_write - beat_stamp[beat_total - 1]) <= 0)
      fail($sformatf("PERF_LAST_WRITE %0d is not after the held record ended at %0d", last_write,
                     beat_stamp[beat_total - 1]));
    clear_status(STATUS_TILE_DONE);
  endtask

  // streams stop at their limits or wait for each other
  task automatic wait_settled(input int limit);
    int waited = 0;
    while ((beat_next < beat_limit && pulse_stall < 40) || (bundle_next < bundle_limit && bundle_stall < 40)) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("streams do not settle, at bundle %0d and beat %0d", bundle_next, beat_next));
        return;
      end
    end
    step(100);
  endtask

  task automatic expect_updates(input int expected, input string what);
    logic [31:0] updates;
    reg_read(REG_PERF_UPDATES, updates);
    if (updates !== expected)
      fail($sformatf("%s: PERF_UPDATES is %0d, expected %0d with streams held at bundle %0d and beat %0d", what,
                     updates, expected, bundle_limit, beat_limit));
  endtask

  task automatic test_window();
    int holds;
    int waits_seen;
    logic [2*LANES-1:0] held;
    power_up();
    load_case("window_edges");
    configure();
    perf_clear();
    pulse_mode = PULSE_BURSTY;
    tile_mode = TILE_RANDOM;
    tile_percent = 80;

    // bundles wait while their windows are EMPTY, then LOADING
    streams_from_start();
    beat_limit = 0;
    bundle_run = 1'b1;
    pulse_run = 1'b1;
    step(200);
    expect_updates(0, "windows EMPTY");
    beat_limit = record_last_beat[bundle_need[0]];
    wait_settled(5000);
    expect_updates(settled_updates(beat_limit, bundle_limit), "window LOADING");

    // records wait while their window is FULL or RELEASED, until every lane and window has had a header
    // waiting, which then passes at the first edge that the release of its window allows
    holds = 0;
    waits_seen = 0;
    held = '0;
    beat_limit = beat_total;
    for (int r = 0; r < record_total && held != '1; r++) begin
      if (record_release[r] < bundle_next || record_release[r] >= bundle_total)
        continue;
      if (held[beat_words[record_first_beat[r]][3:0]])
        continue;
      holds++;
      bundle_limit = record_release[r];
      wait_settled(8000);
      for (int wait_cycles = 0; wait_cycles < 2000 && !(beat_next == record_first_beat[r] && pulse_valid); wait_cycles++)
        step();
      if (beat_next == record_first_beat[r] && pulse_valid) begin
        waits_seen++;
        held[beat_words[record_first_beat[r]][3:0]] = 1'b1;
        if (pulse_ready !== 1'b0)
          fail($sformatf("pulse_ready is high for record %0d while its window is still read", r));
      end
      expect_updates(settled_updates(beat_limit, bundle_limit), "window FULL");
      bundle_limit = bundle_total;
      for (int wait_cycles = 0; wait_cycles < 2000 && bundle_next <= record_release[r]; wait_cycles++)
        step();
    end
    if (waits_seen == 0)
      fail("no record was seen waiting for a FULL window");
    note($sformatf("%0d of %0d held records waited at their header, lanes and windows %b", waits_seen, holds, held));

    wait_streams_done(20000, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    finish_tile(case_updates, case_bundles, case_pulse_error, 1'b0, 1'b0, 2 * PIXELS + 400);

    window_ownership();
    pulse_mode = PULSE_STEADY;
    run_case("far_ranges", 1'b0, 20000);
  endtask

  // records of 127 beats from an antenna above the tile origin, with k = 0, so the
  // aimed pixel reads sample n with f = 0, and a window holds two sample values
  function automatic longint range_at(input int pixel, input int depth);
    longint dx;
    longint dy;
    longint square;
    longint root;
    dx = longint'(pixel % 32) * longint'(case_pitch[11:0]);
    dy = longint'(pixel / 32) * longint'(case_pitch[11:0]);
    square = dx * dx + dy * dy + longint'(depth) * longint'(depth);
    root = 0;
    for (int b = 31; b >= 0; b--)
      if ((root | (64'd1 << b)) * (root | (64'd1 << b)) <= square)
        root = root | (64'd1 << b);
    return root;
  endfunction

  task automatic append_deep_record(input int lane, input int window, input int pixel, input int n,
                                    input logic [31:0] head, input logic [31:0] body);
    localparam int DEPTH = 6000;
    logic [23:0] r0;
    logic [23:0] z;
    r0 = 24'(range_at(pixel, DEPTH) - 16 * n);
    z = 24'(-DEPTH);
    append_beat(header_beat(lane, window, 0, 127), 1'b0);
    append_beat({16'd0, case_y0[23:0], case_x0[23:0]}, 1'b0);
    append_beat({16'd0, r0, z}, 1'b0);
    append_beat({head, head}, 1'b0);
    for (int j = 1; j < 127; j++)
      append_beat({body, body}, j == 126);
  endtask

  // every window waits for its own record: records of other lanes and windows
  // neither fill it nor write it, and the next record waits for the last read
  task automatic window_ownership();
    int order_lane [16] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7};
    int order_window [16] = '{0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0};
    int first_pixel [16];
    int second_pixel [16];
    logic [31:0] first_head [16];
    logic [31:0] first_body [16];
    logic [31:0] second_body [16];
    int lane;
    int window;
    case_name = "window ownership";
    u_tile_checker.expect_zero();
    perf_clear();
    bundle_total = 0;
    beat_total = 0;
    for (int k = 0; k < 16; k++) begin
      first_pixel[k] = (61 * k + 7) % PIXELS;
      second_pixel[k] = (61 * k + 530) % PIXELS;
      first_head[k] = {16'(-2000 + 777 * k), 16'(3000 + 1111 * k)};
      first_body[k] = {16'(5000 - 913 * k), 16'(-7000 + 501 * k)};
      second_body[k] = {16'(-9000 + 1234 * k), 16'(8000 - 655 * k)};
    end

    // two short records back to back, the second waiting for the read of the first
    for (int k = 0; k < 16; k++) begin
      lane = order_lane[k];
      window = order_window[k];
      append_aimed_record(lane, window, first_pixel[k], first_body[k][15:0], first_body[k][31:16]);
      append_aimed_record(lane, window, second_pixel[k], second_body[k][15:0], second_body[k][31:16]);
      append_bundle(lane_bundle(lane, operation(first_pixel[k], window, 1'b1)));
      append_bundle(lane_bundle(lane, operation(second_pixel[k], window, 1'b1)));
      expect_aimed(first_pixel[k], first_body[k][15:0], first_body[k][31:16]);
      expect_aimed(second_pixel[k], second_body[k][15:0], second_body[k][31:16]);
    end

    // long records, odd lanes ahead of even ones in window 0 and behind them in window 1
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < LANES; i++) begin
        lane = (w == 0) ? i ^ 1 : i;
        for (int k = 0; k < 16; k++)
          if (order_lane[k] == lane && order_window[k] == w)
            append_deep_record(lane, w, first_pixel[k], 0, first_head[k], first_body[k]);
      end
    end

    // second records read the last word, their bundles wait at the head while they load
    for (int k = 0; k < 16; k++) begin
      lane = order_lane[k];
      window = order_window[k];
      append_deep_record(lane, window, second_pixel[k], 252, ~first_head[k], second_body[k]);
      append_bundle(lane_bundle(lane, operation(first_pixel[k], window, 1'b1)));
      append_bundle(lane_bundle(lane, operation(second_pixel[k], window, 1'b1)));
      expect_aimed(first_pixel[k], first_head[k][15:0], first_head[k][31:16]);
      expect_aimed(second_pixel[k], second_body[k][15:0], second_body[k][31:16]);
    end
    analyse_streams();

    pulse_mode = PULSE_STEADY;
    pulse_gap = 0;
    bundle_gap = 0;
    stream_together(20000);
    finish_tile(64, 64, 1'b0, 1'b0, 1'b0, 2 * PIXELS + 400);
  endtask

  task automatic check_perf_cycle(input string what);
    logic [31:0] value;
    reg_read(REG_PERF_CYCLE, value);
    if ($signed(value - (read_stamp - 32'd4)) < 0 || $signed(read_response_stamp - value) < 0)
      fail($sformatf("%s: PERF_CYCLE reads %0d, read between PERF_CYCLE %0d and %0d", what, value, read_stamp,
                     read_response_stamp));
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(REG_TILE_X0, 0, what);
    reg_expect(REG_TILE_Y0, 0, what);
    reg_expect(REG_TILE_PITCH, 16, what);
    reg_expect(REG_STATUS, 0, what);
    reg_expect(REG_CMD, 0, what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_PERF_FIRST_ACCEPT, 0, what);
    reg_expect(REG_PERF_LAST_ACCEPT, 0, what);
    reg_expect(REG_PERF_FIRST_WRITE, 0, what);
    reg_expect(REG_PERF_LAST_WRITE, 0, what);
    reg_expect(REG_PERF_UPDATES, 0, what);
    reg_expect(REG_PERF_BUNDLES, 0, what);
    check_perf_cycle(what);
  endtask

  task automatic expect_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input logic [1:0] expected);
    logic [1:0] response;
    logic aborted;
    axi_write_raw(address, data, strobes, response, aborted);
    if (response !== expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_read_response(input logic [11:0] address, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    logic aborted;
    axi_read_raw(address, data, response, aborted);
    if (response !== expected || data !== 0 && expected == SLVERR)
      fail($sformatf("read of 0x%03h answered %b with 0x%08h, expected %b", address, response, data, expected));
  endtask

  task automatic axi_registers();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    check_reset_values("reset value");

    // access types
    expect_response(REG_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CMD, 32'h0);
    reg_expect(REG_CMD, 0, "CMD after a write of 0");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, "STATUS after a write of ones");
    reg_write(REG_TILE_X0, 32'h0080_0000);
    reg_expect(REG_TILE_X0, 32'hFF80_0000, "TILE_X0 sign extension");
    reg_write(REG_TILE_X0, 32'hAB12_3456);
    reg_expect(REG_TILE_X0, 32'h0012_3456, "TILE_X0 upper byte");
    reg_write(REG_TILE_X0, 32'h007F_FFFF);
    reg_expect(REG_TILE_X0, 32'h007F_FFFF, "TILE_X0 largest");
    reg_write(REG_TILE_Y0, 32'hFFFF_FFFF);
    reg_expect(REG_TILE_Y0, 32'hFFFF_FFFF, "TILE_Y0 minus one");
    reg_write(REG_TILE_Y0, 32'h0080_0001);
    reg_expect(REG_TILE_Y0, 32'hFF80_0001, "TILE_Y0 sign extension");
    reg_write(REG_TILE_PITCH, 32'hFFFF_FFFF);
    reg_expect(REG_TILE_PITCH, 32'h0000_0FFF, "TILE_PITCH width");
    reg_write(REG_TILE_PITCH, 32'h1234_5010);
    reg_expect(REG_TILE_PITCH, 32'h0000_0010, "TILE_PITCH field");
    for (logic [11:0] address = REG_PERF_FIRST_ACCEPT; address <= REG_PERF_BUNDLES; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, "PERF register after a write");
    end
    reg_write(REG_PERF_CYCLE, 32'h0);
    check_perf_cycle("PERF_CYCLE after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_read_response(unmapped[i], SLVERR);
      expect_response(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_expect(REG_TILE_X0, 32'h007F_FFFF, "TILE_X0 after unmapped writes");
    reg_expect(REG_TILE_Y0, 32'hFF80_0001, "TILE_Y0 after unmapped writes");
    reg_expect(REG_TILE_PITCH, 32'h0000_0010, "TILE_PITCH after unmapped writes");
    reg_expect(REG_STATUS, 0, "STATUS after unmapped writes");
    reg_expect(REG_PERF_BUNDLES, 0, "PERF_BUNDLES after unmapped writes");

    // byte strobes
    reg_write(REG_TILE_X0, 32'h0);
    reg_write(REG_TILE_X0, 32'h1122_3344, 4'b0001);
    reg_expect(REG_TILE_X0, 32'h0000_0044, "TILE_X0 byte 0");
    reg_write(REG_TILE_X0, 32'hAABB_CCDD, 4'b0010);
    reg_expect(REG_TILE_X0, 32'h0000_CC44, "TILE_X0 byte 1");
    reg_write(REG_TILE_X0, 32'h00F5_0000, 4'b0100);
    reg_expect(REG_TILE_X0, 32'hFFF5_CC44, "TILE_X0 byte 2");
    reg_write(REG_TILE_X0, 32'h0000_0000, 4'b1000);
    reg_expect(REG_TILE_X0, 32'hFFF5_CC44, "TILE_X0 byte 3");
    reg_write(REG_TILE_X0, 32'h0000_0000, 4'b0000);
    reg_expect(REG_TILE_X0, 32'hFFF5_CC44, "TILE_X0 no strobe");
    reg_write(REG_TILE_PITCH, 32'h0000_0A00, 4'b0010);
    reg_expect(REG_TILE_PITCH, 32'h0000_0A10, "TILE_PITCH byte 1");
    reg_write(REG_TILE_PITCH, 32'h0000_00FF, 4'b0000);
    reg_expect(REG_TILE_PITCH, 32'h0000_0A10, "TILE_PITCH no strobe");
    reg_write(REG_CMD, CMD_UNLOAD | CMD_PERF_CLEAR, 4'b0000);
    reg_expect(REG_STATUS, 0, "STATUS after CMD without strobes");
    reg_write(REG_CMD, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_STATUS, 0, "STATUS after CMD with byte 0 off");
    step(100);
  endtask

  // a write and a read wait together: the write goes first
  task automatic axi_write_before_read();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic write_aborted;
    logic read_aborted;
    for (int i = 0; i < 2; i++) begin
      axi_step();
      fork
        axi_write_raw(REG_TILE_Y0, 32'h0012_3456 + i, 4'hF, write_response, write_aborted);
        axi_read_raw(REG_TILE_Y0, data, read_response, read_aborted);
      join
      if (data !== 32'h0012_3456 + i)
        fail($sformatf("read waiting with a write returns 0x%08h, the write of 0x%08h did not go first", data,
                       32'h0012_3456 + i));
      if ($signed(read_response_stamp - response_stamp) <= 0)
        fail($sformatf("read answered at PERF_CYCLE %0d, not after the write answered at %0d",
                       read_response_stamp, response_stamp));
    end
  endtask

  // PERF_CLEAR lands on an edge that accepts a bundle
  task automatic axi_perf_clear();
    logic [31:0] perf [7];
    logic [15:0] op;
    int counted;
    logic hit;
    bundle_total = 0;
    beat_total = 0;
    for (int b = 0; b < 160; b++) begin
      logic [16*LANES-1:0] data;
      for (int l = 0; l < LANES; l++) begin
        op = 16'($urandom);
        op[OP_ACTIVE_BIT] = 1'b0;
        data[16*l +: 16] = op;
      end
      append_bundle(data);
    end
    analyse_streams();
    hit = 1'b0;
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
      streams_from_start();
      bundle_run = 1'b1;
      step(20 + attempt);
      perf_clear();
      wait_bundles_done(2000, "inactive bundles");
      bundle_run = 1'b0;
      step(60);
      counted = 0;
      for (int b = 0; b < bundle_total; b++) begin
        if ($signed(accept_stamp[b] - perf_clear_stamp) >= 0)
          counted++;
        if (accept_stamp[b] == perf_clear_stamp)
          hit = 1'b1;
      end
      read_perf(perf);
      if (perf[6] !== counted)
        fail($sformatf("PERF_BUNDLES is %0d, %0d bundles were accepted from the clear at PERF_CYCLE %0d on",
                       perf[6], counted, perf_clear_stamp));
      u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], 1'b0, 1'b0, 0);
    end
    if (!hit)
      fail("no bundle was accepted at the edge of PERF_CLEAR");
  endtask

  // lone bundles through loaded windows give the fixed latency
  task automatic axi_latency();
    case_x0 = 32'hFFFF_F000;
    case_y0 = 32'h0000_2000;
    case_pitch = 32'd16;
    configure();
    u_tile_checker.expect_zero();
    bundle_total = 0;
    beat_total = 0;
    for (int l = 0; l < LANES; l++) begin
      append_aimed_record(l, 0, 300, 16'(1000 * l - 3000), 16'(2500 - 700 * l));
      expect_aimed(300, 16'(1000 * l - 3000), 16'(2500 - 700 * l));
    end
    expect_aimed(300, 16'(-3000), 16'(2500));
    append_bundle(lane_bundle(0, operation(300, 0, 1'b0)));
    append_bundle('0);
    for (int l = 0; l < LANES; l++)
      bundle_words[1][16*l +: 16] = operation(300, 0, 1'b1);
    analyse_streams();
    streams_from_start();
    bundle_limit = 0;
    pulse_run = 1'b1;
    wait_streams_done(1000, "own records");
    step(60);
    perf_clear();
    bundle_run = 1'b1;
    bundle_limit = 1;
    step(100);
    bundle_limit = 2;
    step(100);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    case_name = "lone bundles";
    unload_at_once();
    wait_tile(PIXELS + 400, case_name);
    begin
      logic [31:0] perf [7];
      read_perf(perf);
      if (perf[5] !== LANES + 1 || perf[6] !== 2)
        fail($sformatf("lone bundles: PERF_UPDATES %0d and PERF_BUNDLES %0d, expected %0d and 2", perf[5], perf[6],
                       LANES + 1));
      u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], 1'b1, 1'b1,
                                tile_first_stamp);
      note($sformatf("lone bundles: PERF_FIRST_WRITE - PERF_FIRST_ACCEPT = %0d, PERF_LAST_WRITE - PERF_LAST_ACCEPT = %0d",
                     perf[3] - perf[1], perf[4] - perf[2]));
    end
    clear_status(STATUS_TILE_DONE);
  endtask

  // counters read and cleared while pulse-parallel bundles are accepted and written every cycle
  task automatic axi_live_counters();
    localparam int BUNDLES = 400;
    localparam int PIXEL = 611;
    logic [11:0] watched [4] = '{REG_PERF_BUNDLES, REG_PERF_LAST_ACCEPT, REG_PERF_FIRST_ACCEPT, REG_PERF_CYCLE};
    logic [16*LANES-1:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] seen_at;
    logic [31:0] perf [7];
    logic [31:0] first_write;
    logic [31:0] last_write;
    logic [31:0] write_at;
    int offset;
    int updates;
    logic hit;
    case_name = "live counters";
    u_tile_checker.expect_zero();
    bundle_total = 0;
    beat_total = 0;
    for (int l = 0; l < LANES; l++)
      append_aimed_record(l, 1, PIXEL, 16'(2100 - 450 * l), 16'(900 * l - 3100));
    for (int b = 0; b < BUNDLES; b++) begin
      for (int l = 0; l < LANES; l++) begin
        data[16*l +: 16] = operation(PIXEL, 1, b == BUNDLES - 1);
        expect_aimed(PIXEL, 16'(2100 - 450 * l), 16'(900 * l - 3100));
      end
      append_bundle(data);
    end
    analyse_streams();
    streams_from_start();
    bundle_limit = 0;
    pulse_run = 1'b1;
    wait_streams_done(1000, "own records");
    step(60);
    bundle_limit = bundle_total;
    bundle_run = 1'b1;
    step(60);
    perf_clear();

    // every read shows the counters as the edge that a PERF_CYCLE read shows
    reg_read(REG_PERF_CYCLE, value);
    offset = int'(read_stamp - value);
    for (int i = 0; i < 12; i++) begin
      reg_read(watched[i % 4], value);
      seen_at = read_stamp - 32'(offset);
      expected = 0;
      for (int b = 0; b < bundle_next; b++) begin
        if ($signed(accept_stamp[b] - perf_clear_stamp) < 0 || $signed(accept_stamp[b] - seen_at) > 0)
          continue;
        case (watched[i % 4])
          REG_PERF_BUNDLES: expected++;
          REG_PERF_LAST_ACCEPT: expected = accept_stamp[b];
          REG_PERF_FIRST_ACCEPT: if (expected == 0) expected = accept_stamp[b];
          default: ;
        endcase
      end
      if (watched[i % 4] == REG_PERF_CYCLE)
        expected = seen_at;
      if (value !== expected)
        fail($sformatf("register 0x%03h reads %0d during the stream, expected %0d as at PERF_CYCLE %0d", watched[i % 4],
                       value, expected, seen_at));
    end
    wait_bundles_done(2000, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    step(60);

    // each bundle is written 38 edges after its accept, one of them at the clear
    hit = 1'b0;
    updates = 0;
    first_write = 0;
    last_write = 0;
    for (int b = 0; b < bundle_total; b++) begin
      write_at = accept_stamp[b] + 32'(LATENCY);
      if (write_at == perf_clear_stamp)
        hit = 1'b1;
      if ($signed(write_at - perf_clear_stamp) < 0)
        continue;
      if (updates == 0)
        first_write = write_at;
      last_write = write_at;
      updates += LANES;
    end
    if (!hit)
      fail("no bank write fell on the edge of PERF_CLEAR");
    read_perf(perf);
    if (perf[3] !== first_write || perf[4] !== last_write || perf[5] !== updates)
      fail($sformatf("PERF_FIRST_WRITE %0d, PERF_LAST_WRITE %0d and PERF_UPDATES %0d after a clear at PERF_CYCLE %0d, expected %0d, %0d and %0d",
                     perf[3], perf[4], perf[5], perf_clear_stamp, first_write, last_write, updates));

    // PERF_FIRST_ACCEPT read at the edge of the first accept after a clear
    hit = 1'b0;
    for (int delay = 0; delay < 16 && !hit; delay++) begin
      append_bundle('0);
      perf_clear();
      bundle_run = 1'b1;
      fork
        reg_read(REG_PERF_FIRST_ACCEPT, value);
        begin
          step(delay);
          bundle_limit++;
        end
      join
      wait_bundles_done(100, "inactive bundle");
      seen_at = read_stamp - 32'(offset);
      expected = ($signed(accept_stamp[bundle_limit - 1] - seen_at) <= 0) ? accept_stamp[bundle_limit - 1] : 0;
      if (accept_stamp[bundle_limit - 1] == seen_at)
        hit = 1'b1;
      if (value !== expected)
        fail($sformatf("PERF_FIRST_ACCEPT reads %0d with the first accept at PERF_CYCLE %0d, expected %0d as at PERF_CYCLE %0d",
                       value, accept_stamp[bundle_limit - 1], expected, seen_at));
    end
    bundle_run = 1'b0;
    if (!hit)
      fail("no read of PERF_FIRST_ACCEPT fell on the edge of the first accept");
    unload_at_once();
    wait_tile(PIXELS + 400, case_name);
    clear_status(STATUS_TILE_DONE);
  endtask

  // each CMD write acts once
  task automatic axi_unload_once();
    logic [31:0] status;
    u_tile_checker.expect_zero();
    case_name = "unload once";
    response_hold = 20;
    unload_at_once();
    response_hold = 0;
    reg_read(REG_STATUS, status);
    if (status !== STATUS_UNLOADING)
      fail($sformatf("STATUS reads 0x%08h after a held-back CMD response, expected UNLOADING alone", status));
    step(200);
    begin
      logic [31:0] command_stamp = unload_stamp;
      reg_write(REG_CMD, CMD_UNLOAD);
      unload_stamp = command_stamp;
    end
    wait_tile(PIXELS + 400, case_name);
    step(400);
    clear_status(STATUS_TILE_DONE);

    // two commands, two sweeps
    for (int i = 0; i < 2; i++) begin
      start_unload();
      wait_tile(PIXELS + 400, "second unload");
    end
    reg_read(REG_STATUS, status);
    if (status !== STATUS_TILE_DONE)
      fail($sformatf("STATUS reads 0x%08h after two unloads, expected TILE_DONE alone", status));
  endtask

  // one trial: the last beat transfers near the edge where a W1C of TILE_DONE acts
  task automatic w1c_trial(input int ready_delay, input int write_delay, output int offset);
    logic [31:0] status;
    int waited = 0;
    int start_tiles = tiles;
    tile_mode = TILE_HOLD_LAST;
    tile_release = 1'b0;
    start_unload();
    while (!(tile_pixel == PIXELS - 1 && tile_valid) && waited < 4 * PIXELS) begin
      step();
      waited++;
    end
    step(4);
    fork
      begin
        step(write_delay);
        reg_write(REG_STATUS, STATUS_TILE_DONE);
      end
      begin
        step(ready_delay);
        tile_release = 1'b1;
      end
    join
    wait_tile_from(start_tiles, 200, "W1C trial");
    tile_release = 1'b0;
    tile_mode = TILE_ALWAYS;
    offset = int'(tile_last_stamp - write_stamp);
    reg_read(REG_STATUS, status);
    if (status[1] !== (offset >= 0))
      fail($sformatf("TILE_DONE reads %b with its event %0d edges after the W1C write acted (at PERF_CYCLE %0d)",
                     status[1], offset, write_stamp));
    note($sformatf("W1C trial: tile_last at %0d edges from the clear, TILE_DONE %b", offset, status[1]));
  endtask

  task automatic axi_w1c_sweep();
    int offset;
    int first;
    int ready_delay;
    int write_delay;
    logic [4:0] seen = '0;
    u_tile_checker.expect_zero();
    w1c_trial(6, 0, first);
    if (first >= -2 && first <= 2)
      seen[first + 2] = 1'b1;
    for (int target = -2; target <= 2; target++) begin
      for (int attempt = 0; attempt < 2 && !seen[target + 2]; attempt++) begin
        ready_delay = 6 + target - first + attempt;
        write_delay = 0;
        if (ready_delay < 0) begin
          write_delay = -ready_delay;
          ready_delay = 0;
        end
        w1c_trial(ready_delay, write_delay, offset);
        if (offset >= -2 && offset <= 2)
          seen[offset + 2] = 1'b1;
      end
    end
    if (seen !== 5'b11111)
      fail($sformatf("W1C sweep reached offsets -2 to 2 as %b", seen));
    reg_write(REG_STATUS, STATUS_TILE_DONE);
  endtask

  task automatic test_axi();
    power_up();
    response_delay = 2;
    axi_registers();
    axi_write_before_read();
    reg_write(REG_TILE_PITCH, 32'd16);
    axi_perf_clear();
    axi_latency();
    axi_live_counters();
    axi_unload_once();
    axi_w1c_sweep();
  endtask

  // a short case from configuration to tile
  task automatic short_case(input string what);
    load_case("unload_parallel");
    case_name = what;
    configure();
    perf_clear();
    stream_together(20000);
    finish_tile(case_updates, case_bundles, case_pulse_error, 1'b0, 1'b0, PIXELS + 400);
  endtask

  task automatic test_reset_core();
    logic [1:0] response;
    logic aborted;
    power_up();
    reg_write(REG_TILE_X0, 32'h00AB_CDEF);
    reg_write(REG_TILE_Y0, 32'h0012_3456);
    reg_write(REG_TILE_PITCH, 32'h0000_0123);

    // bundles, records and an AXI write in flight
    load_case("random");
    perf_clear();
    streams_from_start();
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    while (bundle_next < 40)
      step();
    fork
      axi_write_raw(REG_TILE_Y0, 32'h0077_7777, 4'hF, response, aborted);
      begin
        step(3);
        hold_resets(1'b1, 1'b0, 8);
      end
    join

    // first bundle and first access right at release
    load_case("unload_parallel");
    streams_from_start();
    bundle_run = 1'b1;
    check_reset_values("after rst_n");
    configure();
    pulse_run = 1'b1;
    wait_streams_done(20000, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    finish_tile(case_updates, case_bundles, case_pulse_error, 1'b0, 1'b0, PIXELS + 400);

    // reset in the middle of a sweep
    u_tile_checker.expect_zero();
    start_unload();
    while (tile_pixel < 300)
      step();
    hold_resets(1'b1, 1'b0, 8);
    wait_bundle_ready(600, "after a reset in a sweep");
    check_reset_values("after rst_n in a sweep");
    case_name = "after a reset in a sweep";
    start_unload();
    wait_tile(PIXELS + 400, case_name);
    clear_status(STATUS_TILE_DONE);
    short_case("after a reset in a sweep");

    // an unload commanded while the accumulators are cleared after reset
    hold_resets(1'b1, 1'b0, 8);
    u_tile_checker.expect_zero();
    case_name = "unload during the clear";
    begin
      int start_tiles = tiles;
      int waited = 0;
      unload_at_once();
      unload_in_clear = 1'b1;
      while (tiles == start_tiles && tile_pixel == 0 && waited < 2 * PIXELS) begin
        if (bundle_ready !== 1'b0)
          fail("bundle_ready rose before the sweep commanded during the clear began");
        step();
        waited++;
      end
    end
    wait_tile(PIXELS + 400, case_name);
    wait_bundle_ready(64, {case_name, ", after its tile"});
    unload_in_clear = 1'b0;
    clear_status(STATUS_TILE_DONE);
    short_case("after an unload during the clear");

    // a record cut at its header, its geometry and its samples
    reset_in_record(1);
    reset_in_record(2);
    reset_in_record(3);
    reset_in_record(40);

    first_cycle_after_core_reset(1'b0);
    first_cycle_after_core_reset(1'b1);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic aborted;
    int taken = 0;
    int during;
    power_up();
    load_case("random");
    configure();
    perf_clear();

    // first window set loaded, its bundles trickle while the AXI slave is reset
    streams_from_start();
    beat_limit = record_last_beat[LANES - 1] + 1;
    bundle_limit = 0;
    while (bundle_limit < bundle_total && bundle_need[bundle_limit] < LANES)
      bundle_limit++;
    bundle_gap = 80;
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    while (beat_next < beat_limit)
      step();

    value = case_x0 ^ 32'h00A5_A5A5;
    for (int k = 0; k < 12; k++) begin
      during = bundle_transfers;
      fork
        axi_write_raw(REG_TILE_X0, value, 4'hF, response, aborted);
        begin
          step(k);
          hold_resets(1'b0, 1'b1, 8);
        end
      join
      taken += bundle_transfers - during;
      reg_read(REG_TILE_X0, data);
      if (!aborted && data !== {{8{value[23]}}, value[23:0]})
        fail($sformatf("TILE_X0 reads 0x%08h after its answered write of 0x%08h", data, value));
      else if (data !== {{8{value[23]}}, value[23:0]} && data !== case_x0)
        fail($sformatf("TILE_X0 reads 0x%08h after axi_rst_n in its write, neither 0x%08h nor 0x%08h", data,
                       case_x0, value));
      note($sformatf("axi_rst_n %0d cycles into a write: %s, TILE_X0 0x%08h", k,
                     aborted ? "abandoned" : "answered", data));
      reg_write(REG_TILE_X0, case_x0);
    end
    for (int k = 0; k < 6; k++) begin
      fork
        axi_read_raw(REG_PERF_CYCLE, data, response, aborted);
        begin
          step(k);
          hold_resets(1'b0, 1'b1, 8);
        end
      join
      check_perf_cycle("first read after axi_rst_n");
    end
    if (taken == 0)
      fail("no bundle was taken while axi_rst_n was low");
    note($sformatf("%0d bundles taken during the AXI resets", taken));

    beat_limit = beat_total;
    bundle_limit = bundle_total;
    bundle_gap = 0;
    wait_streams_done(20000, case_name);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    reg_expect(REG_TILE_X0, case_x0, "TILE_X0 restored");
    finish_tile(case_updates, case_bundles, case_pulse_error, 1'b0, 1'b0, PIXELS + 400);

    axi_reset_traffic();
  endtask

  task automatic test_reset_both();
    logic [1:0] response;
    logic aborted;
    int span;
    logic [31:0] start;

    // random start under both resets at their shortest
    step(6);
    checks_on = 1'b1;
    step(2);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_bundle_ready(600, "after the first reset");
    check_reset_values("after the first reset");
    short_case("after the first reset");

    // both clk cycles of an axi_clk period
    for (int phase = 0; phase < 2; phase++) begin
      axi_step();
      step(phase);
      hold_resets(1'b1, 1'b1, 8);
      wait_bundle_ready(600, "after both resets");
      check_reset_values($sformatf("after both resets in clk cycle %0d of axi_clk", phase));
      short_case($sformatf("after both resets in clk cycle %0d", phase));
    end

    // every cycle of a write crossing the clocks
    start = stamp;
    reg_write(REG_TILE_X0, 32'h0000_1234);
    span = int'(response_stamp - start) + 2;
    note($sformatf("a write takes %0d clk cycles from request to response", span));
    for (int k = 0; k < span; k++) begin
      fork
        axi_write_raw(REG_TILE_X0, 32'h0055_AA55, 4'hF, response, aborted);
        begin
          step(k);
          hold_resets(1'b1, 1'b1, 8);
        end
      join
      wait_bundle_ready(600, "after both resets in a write");
      check_reset_values($sformatf("after both resets %0d cycles into a write", k));
      short_case($sformatf("after both resets %0d cycles into a write", k));
    end

    // test mode entered and left while both resets are held
    fork
      hold_resets(1'b1, 1'b1, 16);
      begin
        step(4);
        test_mode = 1'b1;
        step(8);
        test_mode = 1'b0;
      end
    join
    wait_bundle_ready(600, "after test mode");
    check_reset_values("after test mode under reset");
    short_case("after test mode under reset");

    release_orders();
  endtask

  // a string-typed select, since a select between literals is padded to the longer one
  function automatic string choose(input logic condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  // drives the next bundle and beat at this negedge, ahead of the drivers' own turn
  task automatic present_streams_now();
    bundle_run = 1'b1;
    pulse_run = 1'b1;
    if (!bundle_valid && bundle_next < bundle_limit) begin
      bundle_valid = 1'b1;
      bundle_data = bundle_words[bundle_next];
    end
    if (!pulse_valid && beat_next < beat_limit) begin
      pulse_valid = 1'b1;
      {pulse_last, pulse_data} = beat_words[beat_next];
    end
  endtask

  function automatic int window_pixel(input int window_index, input int generation);
    return (61 * window_index + 7 + 509 * generation) % PIXELS;
  endfunction

  function automatic logic [31:0] window_sample(input int window_index, input int generation);
    return {16'(-9000 + 1171 * window_index - 5003 * generation), 16'(7000 - 877 * window_index + 3001 * generation)};
  endfunction

  // rst_n cuts a record after a given number of its beats, with fifteen windows FULL and a
  // bundle waiting for the sixteenth; afterwards every window must wait for a record of its own
  task automatic reset_in_record(input int cut);
    logic [31:0] sample;
    int lane;
    int window;
    string what;
    what = $sformatf("rst_n after beat %0d of a record", cut);
    case_x0 = 32'd0;
    case_y0 = 32'd0;
    case_pitch = 32'd16;
    configure();
    bundle_total = 0;
    beat_total = 0;
    for (int k = 0; k < 2 * LANES - 1; k++) begin
      sample = window_sample(k, 0);
      append_aimed_record(k / 2, k % 2, window_pixel(k, 0), sample[15:0], sample[31:16]);
    end
    sample = window_sample(2 * LANES - 1, 0);
    append_deep_record(LANES - 1, 1, window_pixel(2 * LANES - 1, 0), 0, sample, sample);
    append_bundle(lane_bundle(LANES - 1, operation(window_pixel(2 * LANES - 1, 0), 1, 1'b1)));
    analyse_streams();
    streams_from_start();
    beat_limit = record_first_beat[2 * LANES - 1] + cut;
    bundle_limit = 0;
    pulse_run = 1'b1;
    wait_streams_done(2000, what);
    step(10);
    bundle_limit = 1;
    bundle_run = 1'b1;
    wait_bundles_done(200, what);
    step(10);
    hold_resets(1'b1, 1'b0, 8);

    // bundles for every window first, then one record after another
    case_name = what;
    u_tile_checker.expect_zero();
    bundle_total = 0;
    beat_total = 0;
    for (int k = 0; k < 2 * LANES; k++) begin
      lane = k / 2;
      window = k % 2;
      sample = window_sample(k, 1);
      append_aimed_record(lane, window, window_pixel(k, 0), sample[15:0], sample[31:16]);
      append_bundle(lane_bundle(lane, operation(window_pixel(k, 0), window, 1'b1)));
      expect_aimed(window_pixel(k, 0), sample[15:0], sample[31:16]);
    end
    analyse_streams();
    streams_from_start();
    beat_limit = 0;
    bundle_run = 1'b1;
    pulse_run = 1'b1;
    wait_bundle_ready(600, what);
    wait_settled(1000);
    expect_updates(0, {what, ", no record yet"});
    for (int r = 0; r < record_total; r++) begin
      beat_limit = record_last_beat[r] + 1;
      wait_settled(2000);
      expect_updates(settled_updates(beat_limit, bundle_limit), $sformatf("%s, %0d records since", what, r + 1));
    end
    wait_streams_done(2000, what);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    finish_tile(2 * LANES, 2 * LANES, 1'b0, 1'b0, 1'b0, PIXELS + 400);
    note($sformatf("%s: every window waited for its own record", what));
  endtask

  // own records and one bundle a lane at the reset values of the tile registers
  task automatic lane_streams(input int generation);
    logic [31:0] sample;
    case_x0 = 32'd0;
    case_y0 = 32'd0;
    case_pitch = 32'd16;
    bundle_total = 0;
    beat_total = 0;
    for (int l = 0; l < LANES; l++) begin
      sample = window_sample(2 * l, generation);
      append_aimed_record(l, 0, window_pixel(2 * l, generation), sample[15:0], sample[31:16]);
      append_bundle(lane_bundle(l, operation(window_pixel(2 * l, generation), 0, 1'b1)));
    end
    analyse_streams();
    streams_from_start();
  endtask

  task automatic expect_lane_streams(input int generation);
    logic [31:0] sample;
    u_tile_checker.expect_zero();
    for (int l = 0; l < LANES; l++) begin
      sample = window_sample(2 * l, generation);
      expect_aimed(window_pixel(2 * l, generation), sample[15:0], sample[31:16]);
    end
  endtask

  // bundle, pulse and AXI master each start in the first cycle after rst_n's release; with
  // unload_first the first access is CMD.UNLOAD, which gives a zero tile during the clear
  task automatic first_cycle_after_core_reset(input logic unload_first);
    string what;
    what = choose(unload_first, "unload in the first AXI cycle after rst_n", "first cycle after rst_n");
    case_name = what;
    lane_streams(unload_first);
    hold_resets(1'b1, 1'b0, 8);
    wait_core_release();
    present_streams_now();
    wait_axi_release();
    if (unload_first) begin
      u_tile_checker.expect_zero();
      unload_in_clear = 1'b1;
      unload_at_once();
      wait_tile(2 * PIXELS + 400, what);
      wait_bundle_ready(64, {what, ", after its tile"});
      unload_in_clear = 1'b0;
      clear_status(STATUS_TILE_DONE);
    end else begin
      reg_expect(REG_TILE_PITCH, 32'd16, what);
    end
    expect_lane_streams(unload_first);
    wait_streams_done(2000, what);
    bundle_run = 1'b0;
    pulse_run = 1'b0;
    finish_tile(LANES, LANES, 1'b0, 1'b0, 1'b0, PIXELS + 400);
    note($sformatf("%s: bundles accepted from PERF_CYCLE %0d, first header at %0d", what, accept_stamp[0],
                   beat_stamp[0]));
  endtask

  // registers that a reset of the AXI slave alone must keep
  localparam int KEPT = 9;
  localparam logic [11:0] KEPT_REGS [KEPT] = '{REG_TILE_Y0, REG_TILE_PITCH, REG_STATUS, REG_PERF_FIRST_ACCEPT,
                                              REG_PERF_LAST_ACCEPT, REG_PERF_FIRST_WRITE, REG_PERF_LAST_WRITE,
                                              REG_PERF_UPDATES, REG_PERF_BUNDLES};
  logic [31:0] kept_values [KEPT];

  task automatic read_kept(output logic [31:0] values [KEPT]);
    foreach (KEPT_REGS[i])
      reg_read(KEPT_REGS[i], values[i]);
  endtask

  task automatic expect_kept(input string what);
    foreach (KEPT_REGS[i])
      reg_expect(KEPT_REGS[i], kept_values[i], {what, ", kept"});
    check_perf_cycle(what);
  endtask

  localparam logic [31:0] SWEEP_OLD = 32'h0012_3456;
  localparam logic [31:0] SWEEP_NEW = 32'h00ED_CBA9;
  localparam logic [31:0] SWEEP_NEW_READ = 32'hFFED_CBA9;
  localparam logic [31:0] SWEEP_Y0 = 32'h0003_C5A7;
  localparam logic [31:0] SWEEP_PITCH = 32'h0000_0ABC;

  // counters, STATUS and tile registers all away from their reset values
  task automatic kept_state();
    short_case("before the access sweep");
    reg_write(REG_TILE_X0, SWEEP_OLD);
    reg_write(REG_TILE_Y0, SWEEP_Y0);
    reg_write(REG_TILE_PITCH, SWEEP_PITCH);
    u_tile_checker.expect_zero();
    case_name = "zero tile before the access sweep";
    start_unload();
    wait_tile(PIXELS + 400, case_name);
    read_kept(kept_values);
    if (kept_values[2] !== STATUS_TILE_DONE || kept_values[8] == 0)
      fail($sformatf("access sweep starts with STATUS 0x%08h and PERF_BUNDLES %0d", kept_values[2], kept_values[8]));
  endtask

  // one reset alone at every clk cycle of a TILE_X0 write or a TILE_Y0 read, from the cycle
  // after the request to two cycles past the response
  task automatic access_sweep(input logic core, input logic write, input int hold, input logic lag = 1'b0);
    logic [31:0] data;
    logic [31:0] seen;
    logic [1:0] response;
    logic aborted;
    int start;
    int span;
    int effect = 0;
    int answered = 0;
    string what;
    response_hold = hold;
    start = int'(cycle);
    if (write)
      reg_write(REG_TILE_X0, SWEEP_OLD);
    else
      reg_read(REG_TILE_Y0, data);
    span = int'(cycle) - start;
    note($sformatf("%s with the response held %0d axi_clk cycles takes %0d clk cycles",
                   choose(write, "a write", "a read"), hold, span));
    for (int k = 1; k <= span + 2; k++) begin
      what = $sformatf("%s %0d clk cycles into a %s (response held %0d%s)", choose(core, "rst_n", "axi_rst_n"), k,
                       choose(write, "write", "read"), hold, choose(lag, ", master unaware", ""));
      case_name = what;
      if (core) begin
        reg_write(REG_TILE_X0, SWEEP_OLD);
        reg_write(REG_TILE_Y0, SWEEP_Y0);
      end
      axi_step();
      fork
        begin
          if (write)
            axi_write_raw(REG_TILE_X0, SWEEP_NEW, 4'hF, response, aborted);
          else
            axi_read_raw(REG_TILE_Y0, data, response, aborted);
        end
        begin
          step(k);
          release_resets(core ? 8 : 0, core ? 0 : 8, lag);
        end
      join
      if (!aborted) begin
        answered++;
        if (response !== OKAY)
          fail($sformatf("%s: answered %b", what, response));

        // a read answered between rst_n and the AXI domain's reset may see either value
        if (!write && data !== SWEEP_Y0 && !(lag && data === 32'd0))
          fail($sformatf("%s: answered 0x%08h, expected 0x%08h", what, data, SWEEP_Y0));
      end

      if (core) begin
        wait_bundle_ready(600, what);
        check_reset_values(what);
        reg_expect(REG_TILE_X0, 32'd0, {what, ", again"});
        note($sformatf("%s: %s", what, choose(aborted, "abandoned", "answered")));
        continue;
      end

      // the write acted whole or not at all, once, and never after the reset
      reg_read(REG_TILE_X0, seen);
      if (write && !aborted && seen !== SWEEP_NEW_READ)
        fail($sformatf("%s: TILE_X0 reads 0x%08h after its answered write of 0x%08h", what, seen, SWEEP_NEW));
      else if (seen !== SWEEP_NEW_READ && seen !== SWEEP_OLD)
        fail($sformatf("%s: TILE_X0 reads 0x%08h, neither 0x%08h nor 0x%08h", what, seen, SWEEP_OLD,
                       SWEEP_NEW_READ));
      else if (!write && seen !== SWEEP_OLD)
        fail($sformatf("%s: TILE_X0 reads 0x%08h, a read changed it", what, seen));
      if (seen === SWEEP_NEW_READ && write)
        effect++;
      expect_kept(what);
      reg_expect(REG_TILE_X0, seen, {what, ", again"});
      if (seen === SWEEP_NEW_READ)
        reg_write(REG_TILE_X0, SWEEP_OLD);
      note($sformatf("%s: %s%s", what, choose(aborted, "abandoned", "answered"),
                     choose(write, choose(seen === SWEEP_NEW_READ, ", took effect", ", no effect"), "")));
    end
    note($sformatf("%s in a %s%s: %0d of %0d answered%s", choose(core, "rst_n", "axi_rst_n"),
                   choose(write, "write", "read"), choose(lag, " (master unaware)", ""), answered, span + 2,
                   choose(write && !core, $sformatf(", %0d took effect", effect), "")));
    response_hold = 0;
  endtask

  // the AXI domain's reset first, which keeps the registers, then rst_n, which clears them
  task automatic reset_access_sweeps(input logic lag);
    power_up();
    kept_state();
    for (int core = 0; core < 2; core++)
      for (int write = 1; write >= 0; write--)
        for (int hold = 0; hold <= 2; hold += 2)
          access_sweep(core[0], write[0], hold, lag);
    short_case("after the access sweeps");
  endtask

  // the master drops its requests when it asserts a reset
  task automatic test_reset_access();
    reset_access_sweeps(1'b0);
  endtask

  // the master goes on until the AXI domain's reset asserts, as one that does not see the reset would
  task automatic test_reset_window();
    reset_access_sweeps(1'b1);
  endtask

  // axi_rst_n at the minimum length, with counts of the clk-domain transfers that go on
  int bundles_in_axi_reset = 0;
  int beats_in_axi_reset = 0;
  int pixels_in_axi_reset = 0;
  int first_cycle_transfers = 0;

  task automatic axi_reset_in_traffic(input string what);
    int bundles = bundle_transfers;
    int beats = pulse_transfers;
    int pixel = tile_pixel;
    int tile_count = tiles;
    hold_resets(1'b0, 1'b1, 8);
    bundles_in_axi_reset += bundle_transfers - bundles;
    beats_in_axi_reset += pulse_transfers - beats;
    pixels_in_axi_reset += (tiles - tile_count) * PIXELS + tile_pixel - pixel;

    // a write of the value already there and a read, from the first cycle after the release
    wait_axi_release();
    bundles = bundle_transfers;
    beats = pulse_transfers;
    pixel = tile_pixel;
    fork
      reg_write(REG_TILE_Y0, case_y0);
      begin
        step(1);
        if (bundle_transfers != bundles || pulse_transfers != beats || tile_pixel != pixel)
          first_cycle_transfers++;
      end
    join
    reg_expect(REG_TILE_X0, case_x0, {what, ", TILE_X0 kept"});
  endtask

  // bundles, records and a tile sweep go on through AXI resets, and every counter and STATUS keep
  task automatic axi_reset_traffic();
    int start_tiles;
    case_name = "axi_rst_n in traffic";
    load_case("random");
    configure();
    perf_clear();
    streams_from_start();
    pulse_run = 1'b1;
    bundle_run = 1'b1;
    while (bundle_next < bundle_limit || beat_next < beat_limit) begin
      step(40 + $urandom_range(40));
      axi_reset_in_traffic("axi_rst_n in the streams");
    end
    bundle_run = 1'b0;
    pulse_run = 1'b0;

    // a sweep with resets in it, the last beat inside one
    tile_mode = TILE_HOLD_LAST;
    tile_release = 1'b0;
    start_tiles = tiles;
    unload_at_once();
    while (tile_pixel < 100)
      step();
    axi_reset_in_traffic("axi_rst_n in a sweep");
    while (tile_pixel < 700)
      step();
    axi_reset_in_traffic("axi_rst_n in a sweep");
    while (!(tile_pixel == PIXELS - 1 && tile_valid))
      step();
    step(2);
    fork
      axi_reset_in_traffic("axi_rst_n at the last beat");
      begin
        step(4);
        tile_release = 1'b1;
      end
    join
    wait_tile_from(start_tiles, 2 * PIXELS, case_name);
    tile_mode = TILE_ALWAYS;
    tile_release = 1'b0;
    check_case_perf(case_updates, case_bundles, 1'b0);
    clear_status(STATUS_TILE_DONE | (case_pulse_error ? STATUS_PULSE_ERR : 0));
    note($sformatf("during AXI resets: %0d bundles, %0d beats, %0d tile beats; a transfer in %0d first cycles after",
                   bundles_in_axi_reset, beats_in_axi_reset, pixels_in_axi_reset, first_cycle_transfers));
    if (bundles_in_axi_reset == 0 || beats_in_axi_reset == 0 || pixels_in_axi_reset == 0 || first_cycle_transfers == 0)
      fail("the clk-domain ports did not all transfer during and right after the AXI resets");
  endtask

  // both fall together, and each is released first in turn
  task automatic reset_release_order(input int core_cycles, input int axi_cycles);
    string what;
    what = $sformatf("rst_n for %0d and axi_rst_n for %0d clk cycles", core_cycles, axi_cycles);
    release_resets(core_cycles, axi_cycles);
    if (axi_cycles > core_cycles + 2 + 256 + CLEAR_SLACK && bundle_ready !== 1'b1)
      fail($sformatf("%s: bundle_ready is low while the AXI slave alone is in reset", what));
    wait_axi_release();
    reg_expect(REG_TILE_PITCH, 32'd16, {what, ", first access"});
    wait_bundle_ready(600, what);
    check_reset_values(what);
  endtask

  task automatic release_orders();
    int gaps [6] = '{1, 2, 3, 4, 8, 30};
    foreach (gaps[i]) begin
      reset_release_order(8, 8 + gaps[i]);
      reset_release_order(8 + gaps[i], 8);
    end
    reset_release_order(8, 8 + 2 + 256 + 2 * CLEAR_SLACK);
    short_case("after axi_rst_n released past the clear");
    reset_release_order(8, 12);
    short_case("after rst_n released first");
    reset_release_order(12, 8);
    short_case("after axi_rst_n released first");
  endtask

  // end of run
  function automatic void finish_run();
    int total;
    if (bundle_transfers != bundles_sent || pulse_transfers != beats_sent)
      fail($sformatf("port checkers count %0d bundles and %0d beats, the drivers %0d and %0d", bundle_transfers,
                     pulse_transfers, bundles_sent, beats_sent));
    total = error_total();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  int watchdog_cycles = 20000;
  logic ready_seen;

  // 256 clear cycles after the clk domain leaves reset, and a few edges for the bank pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (checks_on && !ready_seen) begin
      if (bundle_ready === 1'b1) begin
        ready_seen <= 1'b1;
      end else if (unload_in_clear) begin
        // an unload commanded during the clear holds bundle_ready low until its sweep ends
        ready_seen <= 1'b1;
      end else if (core_edges + 1 > 2 + 256 + CLEAR_SLACK) begin
        ready_seen <= 1'b1;
        fail($sformatf("bundle_ready still low %0d edges after rst_n rose", core_edges + 1));
      end
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run exceeds %0d clk cycles", watchdog_cycles));
      finish_run();
    end
    if (error_total() > 100) begin
      fail("too many failures, the run stops");
      finish_run();
    end
  end

  initial begin
    string test;
    drivers_idle();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    case (test)
      "workload": watchdog_cycles = 12000;
      "spread": watchdog_cycles = 8000;
      "random": watchdog_cycles = 8000;
      "unload": watchdog_cycles = 16000;
      "window": watchdog_cycles = 40000;
      "axi": watchdog_cycles = 30000;
      "pulse_errors": watchdog_cycles = 8000;
      "reset_core": watchdog_cycles = 40000;
      "reset_axi": watchdog_cycles = 16000;
      "reset_both": watchdog_cycles = 60000;
      "reset_access": watchdog_cycles = 40000;
      "reset_window": watchdog_cycles = 40000;
      default: watchdog_cycles = 1000;
    endcase
    note($sformatf("test %s, clk period %0.3f ns", test, period_ns));

    case (test)
      "workload": test_workload();
      "spread": test_spread();
      "random": test_random();
      "unload": test_unload();
      "window": test_window();
      "axi": test_axi();
      "pulse_errors": test_pulse_errors();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "reset_access": test_reset_access();
      "reset_window": test_reset_window();
      default: fail($sformatf("unknown test %s", test));
    endcase
    step(20);
    finish_run();
  end

endmodule
