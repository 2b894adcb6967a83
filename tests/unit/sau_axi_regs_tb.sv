module sau_axi_regs_tb;
  import birch_sau_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'hB15A_0000 + 32'(LANES);

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_srst_n = 1'b0;

  logic               s_axi_awvalid = 1'b0;
  logic               s_axi_awready;
  logic [11:0]        s_axi_awaddr = '0;
  logic               s_axi_wvalid = 1'b0;
  logic               s_axi_wready;
  logic [31:0]        s_axi_wdata = '0;
  logic [3:0]         s_axi_wstrb = '0;
  logic               s_axi_bvalid;
  logic               s_axi_bready = 1'b0;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arvalid = 1'b0;
  logic               s_axi_arready;
  logic [11:0]        s_axi_araddr = '0;
  logic               s_axi_rvalid;
  logic               s_axi_rready = 1'b0;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic [23:0]        cfg_tile_x0;
  logic [23:0]        cfg_tile_y0;
  logic [11:0]        cfg_tile_pitch;
  logic               cmd_unload;
  logic               st_unloading = 1'b0;
  logic               ev_tile_done = 1'b0;
  logic               ev_pulse_err = 1'b0;
  logic               ev_accept = 1'b0;
  logic [BANKS-1:0]   ev_dispatch = '0;
  logic [BANKS*4-1:0] ev_dispatch_count = '0;

  sau_axi_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_srst_n(axi_srst_n),
    .test_mode(1'b0),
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
    .cfg_tile_x0(cfg_tile_x0),
    .cfg_tile_y0(cfg_tile_y0),
    .cfg_tile_pitch(cfg_tile_pitch),
    .cmd_unload(cmd_unload),
    .st_unloading(st_unloading),
    .ev_tile_done(ev_tile_done),
    .ev_pulse_err(ev_pulse_err),
    .ev_accept(ev_accept),
    .ev_dispatch(ev_dispatch),
    .ev_dispatch_count(ev_dispatch_count)
  );

  // both clocks from one process, so their rising edges fall in one time step
  // a hang fails the bench
  initial begin
    #5_000_000;
    $fatal(1, "sau_axi_regs_tb did not finish");
  end

  // a falling edge, or with +held_reset a reset low from the start with no edge at all
  initial begin
    if (!$test$plusargs("held_reset")) begin
      rst_n = 1'b1;
      #1;
      rst_n = 1'b0;
    end
  end

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #5;
      clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("error at %0t: %s", $time, what);
    end
  endtask

  // clk edge numbers, equal to the PERF_CYCLE value that each edge writes
  int edges = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) edges <= 0;
    else edges <= edges + 1;
  end

  // commands seen by the slot, which ignores them in reset
  int unload_edges [$];

  always @(posedge clk) begin
    if (cmd_unload && rst_n) unload_edges.push_back(edges + 1);
  end

  // status reference
  int status_clear_edge = -1;
  logic [1:0] status_clear_bits = '0;
  logic model_done = 1'b0;
  logic model_error = 1'b0;
  int w1c_races = 0;

  always @(posedge clk) begin
    automatic logic [1:0] clearing = (edges + 1 == status_clear_edge) ? status_clear_bits : 2'b00;
    if ((clearing[0] && ev_tile_done) || (clearing[1] && ev_pulse_err)) w1c_races++;
    model_done <= ev_tile_done | (model_done & ~clearing[0]);
    model_error <= ev_pulse_err | (model_error & ~clearing[1]);
  end

  // performance reference: event edges
  int accept_edges [$];
  int write_edges [$];
  int write_counts [$];
  int clear_edge = 0;
  int clear_edges [$];
  bit perf_traffic = 1'b0;

  always @(posedge clk) begin
    #1;
    ev_accept = 1'b0;
    ev_dispatch = '0;
    if (perf_traffic && rst_n) begin
      automatic int total = 0;
      ev_accept = ($urandom_range(0, 2) == 0);
      for (int b = 0; b < BANKS; b++) begin
        ev_dispatch[b] = ($urandom_range(0, 3) == 0);
        ev_dispatch_count[4*b +: 4] = 4'($urandom_range(1, 8));
        if (ev_dispatch[b]) total += int'(ev_dispatch_count[4*b +: 4]);
      end
      if (ev_accept) accept_edges.push_back(edges);
      if (ev_dispatch != '0) begin
        write_edges.push_back(edges + 5);
        write_counts.push_back(total);
      end
    end
  end

  function automatic logic [31:0] perf_expected(input logic [9:0] word, input int read_edge);
    int first_accept = 0;
    int last_accept = 0;
    int bundles = 0;
    int first_write = 0;
    int last_write = 0;
    int updates = 0;
    foreach (accept_edges[k]) begin
      if (accept_edges[k] >= clear_edge && accept_edges[k] < read_edge) begin
        if (bundles == 0) first_accept = accept_edges[k];
        last_accept = accept_edges[k];
        bundles++;
      end
    end
    foreach (write_edges[k]) begin
      if (write_edges[k] >= clear_edge && write_edges[k] < read_edge) begin
        if (first_write == 0) first_write = write_edges[k];
        last_write = write_edges[k];
        updates += write_counts[k];
      end
    end
    case (word)
      10'h008: return 32'(read_edge - 1);
      10'h009: return 32'(first_accept);
      10'h00A: return 32'(last_accept);
      10'h00B: return 32'(first_write);
      10'h00C: return 32'(last_write);
      10'h00D: return 32'(updates);
      default: return 32'(bundles);
    endcase
  endfunction

  // configuration reference
  logic [23:0] model_x0 = '0;
  logic [23:0] model_y0 = '0;
  logic [11:0] model_pitch = 12'd16;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    for (int k = 0; k < 4; k++) begin
      if (strb[k]) old[8*k +: 8] = data[8*k +: 8];
    end
    return old;
  endfunction

  // axi_clk reset: ready and valid outputs are low from the first edge that samples it
  logic reset_sampled = 1'b0;

  always @(posedge axi_clk) begin
    reset_sampled <= !axi_srst_n;
    #1;
    if (reset_sampled) begin
      check({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} == '0,
            "ready or valid high in reset");
    end
  end

  task automatic tick;
    @(posedge axi_clk);
    #1;
  endtask

  int last_transfer_edge;
  int write_count = 0;
  int read_count = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] want_resp, input int ready_delay = 0);
    logic [9:0] word = addr[11:2];
    int transfer_edge;
    int act_edge;
    int unloads_before = unload_edges.size();
    bit unload = word == 10'h001 && strb[0] && data[0];
    bit clear = word == 10'h001 && strb[0] && data[1];

    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    do tick(); while (!s_axi_awready);
    check(s_axi_wready, "wready apart from awready");
    tick();
    transfer_edge = edges;
    last_transfer_edge = edges;
    act_edge = transfer_edge + 2;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    write_count++;

    if (word == 10'h002 && strb[0]) begin
      status_clear_edge = act_edge;
      status_clear_bits = data[2:1];
    end
    if (clear) begin
      clear_edge = act_edge;
      clear_edges.push_back(act_edge);
    end

    // nothing acts at the middle clk edge
    @(posedge clk);
    #1;
    check(cfg_tile_x0 == model_x0 && cfg_tile_y0 == model_y0 && cfg_tile_pitch == model_pitch,
          "configuration changed before the acting edge");
    check(!s_axi_bvalid, "response before the write acted");

    @(posedge clk);
    #1;
    check(edges == act_edge, "edge count");
    if (want_resp == OKAY) begin
      case (word)
        10'h004: model_x0 = merge_bytes({8'd0, model_x0}, data, strb)[23:0];
        10'h005: model_y0 = merge_bytes({8'd0, model_y0}, data, strb)[23:0];
        10'h006: model_pitch = merge_bytes({20'd0, model_pitch}, data, strb)[11:0];
        default: ;
      endcase
    end
    check(cfg_tile_x0 == model_x0 && cfg_tile_y0 == model_y0 && cfg_tile_pitch == model_pitch,
          $sformatf("configuration %h %h %h, expected %h %h %h", cfg_tile_x0, cfg_tile_y0, cfg_tile_pitch,
                    model_x0, model_y0, model_pitch));
    check(unload_edges.size() == unloads_before + int'(unload), "unload command count");
    if (unload && unload_edges.size() > unloads_before) begin
      check(unload_edges[unloads_before] == act_edge, "unload command edge");
    end

    while (!s_axi_bvalid) tick();
    repeat (ready_delay) begin
      tick();
      check(s_axi_bvalid, "bvalid fell without bready");
    end
    check(s_axi_bresp == want_resp, $sformatf("write %h bresp %b, expected %b", addr, s_axi_bresp, want_resp));
    s_axi_bready = 1'b1;
    tick();
    s_axi_bready = 1'b0;
    check(!s_axi_bvalid, "bvalid held after bready");
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ready_delay = 0);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do tick(); while (!s_axi_arready);
    tick();
    last_transfer_edge = edges;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    read_count++;
    while (!s_axi_rvalid) tick();
    repeat (ready_delay) begin
      tick();
      check(s_axi_rvalid, "rvalid fell without rready");
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    s_axi_rready = 1'b1;
    tick();
    s_axi_rready = 1'b0;
    check(!s_axi_rvalid, "rvalid held after rready");
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp, $urandom_range(0, 2));
    check(data == want && resp == want_resp,
          $sformatf("read %h gave %h/%b, expected %h/%b", addr, data, resp, want, want_resp));
  endtask

  task automatic expect_perf(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] want;
    axi_read(addr, data, resp);
    want = perf_expected(addr[11:2], last_transfer_edge);
    check(data == want && resp == OKAY,
          $sformatf("read %h at edge %0d gave %h, expected %h", addr, last_transfer_edge, data, want));
  endtask

  task automatic reset_axi(input int cycles);
    axi_srst_n = 1'b0;
    repeat (cycles) tick();
    axi_srst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0] resp;
  int perf_races [4] = '{0, 0, 0, 0};
  logic [11:0] unmapped [6] = '{12'h00C, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'hFFC};

  initial begin
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();
    axi_srst_n = 1'b1;
    tick();

    // reset values
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'd0);
    expect_read(12'h010, 32'd0);
    expect_read(12'h014, 32'd0);
    expect_read(12'h018, 32'd16);
    for (int a = 'h024; a <= 'h038; a += 4) expect_read(12'(a), 32'd0);
    expect_perf(12'h020);

    // unmapped addresses
    foreach (unmapped[k]) begin
      expect_read(unmapped[k], 32'd0, SLVERR);
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check(unload_edges.size() == 0, "unmapped write gave a command");

    // read-write registers, sign extension and byte strobes
    axi_write(12'h010, 32'hA5_812345, 4'hF, OKAY);
    expect_read(12'h010, 32'hFF81_2345);
    axi_write(12'h014, 32'h00_7FFFFE, 4'hF, OKAY, 3);
    expect_read(12'h014, 32'h007F_FFFE);
    axi_write(12'h018, 32'hFFFF_FABC, 4'hF, OKAY);
    expect_read(12'h018, 32'h0000_0ABC);
    axi_write(12'h010, 32'h1122_3344, 4'b0010, OKAY);
    expect_read(12'h010, 32'hFF81_3345);
    axi_write(12'h010, 32'h1122_3344, 4'b0100, OKAY);
    expect_read(12'h010, 32'h0022_3345);
    axi_write(12'h014, 32'h1122_3344, 4'b0000, OKAY);
    expect_read(12'h014, 32'h007F_FFFE);
    axi_write(12'h018, 32'h0000_0123, 4'b0010, OKAY);
    expect_read(12'h018, 32'h0000_01BC);
    axi_write(12'h018, 32'h0000_0123, 4'b0001, OKAY);
    expect_read(12'h018, 32'h0000_0123);
    axi_write(12'h01A, 32'h0000_0456, 4'b0011, OKAY);
    expect_read(12'h018, 32'h0000_0456);
    for (int n = 0; n < 40; n++) begin
      axi_write(12'h010 + 12'(4 * $urandom_range(0, 2)), $urandom, 4'($urandom), OKAY, $urandom_range(0, 2));
      expect_read(12'h010, 32'(signed'(model_x0)));
      expect_read(12'h014, 32'(signed'(model_y0)));
      expect_read(12'h018, 32'(model_pitch));
    end

    // read-only registers ignore writes
    axi_write(12'h000, 32'h0, 4'hF, OKAY);
    expect_read(12'h000, ID_VALUE);
    axi_write(12'h020, 32'h0, 4'hF, OKAY);
    axi_write(12'h038, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(12'h038, 32'd0);

    // commands act once
    axi_write(12'h004, 32'h1, 4'hF, OKAY);
    axi_write(12'h004, 32'h1, 4'b1110, OKAY);
    axi_write(12'h004, 32'h2, 4'hF, OKAY);
    axi_write(12'h004, 32'h3, 4'b0001, OKAY, 4);
    axi_write(12'h004, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(12'h004, 32'd0);
    check(unload_edges.size() == 2, $sformatf("%0d unload commands, expected 2", unload_edges.size()));

    // status
    st_unloading = 1'b1;
    expect_read(12'h008, 32'h1);
    axi_write(12'h008, 32'h1, 4'hF, OKAY);
    expect_read(12'h008, 32'h1);
    st_unloading = 1'b0;
    @(posedge clk);
    #1 ev_tile_done = 1'b1;
    @(posedge clk);
    #1 ev_tile_done = 1'b0;
    ev_pulse_err = 1'b1;
    @(posedge clk);
    #1 ev_pulse_err = 1'b0;
    expect_read(12'h008, 32'h6);
    axi_write(12'h008, 32'h2, 4'b1110, OKAY);
    expect_read(12'h008, 32'h6);
    axi_write(12'h008, 32'h2, 4'hF, OKAY);
    expect_read(12'h008, 32'h4);
    axi_write(12'h008, 32'h6, 4'hF, OKAY);
    expect_read(12'h008, 32'h0);

    // an event at the clearing edge, and one edge either side of it
    for (int offset = -1; offset <= 1; offset++) begin
      for (int bit_index = 1; bit_index <= 2; bit_index++) begin
        automatic logic [31:0] mask = 32'(1) << bit_index;
        fork
          axi_write(12'h008, mask, 4'hF, OKAY);
          begin
            wait (s_axi_awready);
            @(posedge axi_clk);
            repeat (1 + offset) @(posedge clk);
            #1;
            if (bit_index == 1) ev_tile_done = 1'b1;
            else ev_pulse_err = 1'b1;
            @(posedge clk);
            #1;
            ev_tile_done = 1'b0;
            ev_pulse_err = 1'b0;
          end
        join
        expect_read(12'h008, (offset >= 0) ? mask : 32'd0);
        check({model_error, model_done, 1'b0} == 3'(offset >= 0 ? mask : 0), "status reference");
        axi_write(12'h008, 32'h6, 4'hF, OKAY);
      end
    end
    check(w1c_races == 2, $sformatf("%0d clears met an event", w1c_races));

    // a read and a write waiting together: the write goes first
    for (int n = 0; n < 4; n++) begin
      int write_edge;
      int read_edge;
      automatic logic [31:0] value = $urandom;
      fork
        begin
          axi_write(12'h014, value, 4'hF, OKAY, n);
          write_edge = last_transfer_edge;
        end
        begin
          if (n >= 2) tick();
          axi_read(12'h014, data, resp, n);
          read_edge = last_transfer_edge;
        end
      join
      check(write_edge < read_edge, "read passed a waiting write");
      check(data == 32'(signed'(value[23:0])), "read before the write acted");
    end

    // performance counters under random events and clears
    perf_traffic = 1'b1;
    for (int n = 0; n < 300; n++) begin
      case ($urandom_range(0, 5))
        0: axi_write(12'h004, 32'h2, 4'hF, OKAY, $urandom_range(0, 1));
        default: expect_perf(12'h020 + 12'(4 * $urandom_range(0, 6)));
      endcase
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #1;
      end
    end
    perf_traffic = 1'b0;
    repeat (8) tick();
    for (int a = 'h020; a <= 'h038; a += 4) expect_perf(12'(a));

    // axi reset at the write transfer: nothing acts, no response
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 12'h010;
    s_axi_wdata = 32'h0055_5555;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    do tick(); while (!s_axi_awready);
    axi_srst_n = 1'b0;
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) begin
      tick();
      check(!s_axi_bvalid, "response to an abandoned write");
    end
    s_axi_bready = 1'b0;
    check(cfg_tile_x0 == model_x0, "abandoned write acted");
    axi_srst_n = 1'b1;
    expect_read(12'h010, 32'(signed'(model_x0)));

    // axi reset at the acting edge: the write acts whole, no response
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 12'h010;
    s_axi_wdata = 32'h0066_6666;
    s_axi_wstrb = 4'b0011;
    do tick(); while (!s_axi_awready);
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_srst_n = 1'b0;
    model_x0[15:0] = 16'h6666;
    s_axi_bready = 1'b1;
    repeat (4) begin
      tick();
      check(!s_axi_bvalid, "response during reset");
    end
    s_axi_bready = 1'b0;
    check(cfg_tile_x0 == model_x0, "write at the reset edge did not act whole");

    // access in the first cycle after the reset, then a command
    axi_srst_n = 1'b1;
    axi_write(12'h014, 32'h0012_3456, 4'hF, OKAY);
    expect_read(12'h014, 32'h0012_3456);
    axi_write(12'h004, 32'h1, 4'hF, OKAY);

    // axi reset at the read transfer and while rvalid waits
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    s_axi_rready = 1'b1;
    do tick(); while (!s_axi_arready);
    axi_srst_n = 1'b0;
    tick();
    s_axi_arvalid = 1'b0;
    repeat (4) begin
      tick();
      check(!s_axi_rvalid, "response to an abandoned read");
    end
    s_axi_rready = 1'b0;
    axi_srst_n = 1'b1;
    expect_read(12'h018, 32'(model_pitch));

    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    do tick(); while (!s_axi_arready);
    tick();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) tick();
    axi_srst_n = 1'b0;
    tick();
    s_axi_rready = 1'b1;
    repeat (4) begin
      tick();
      check(!s_axi_rvalid, "rvalid held in reset");
    end
    s_axi_rready = 1'b0;
    axi_srst_n = 1'b1;
    axi_write(12'h004, 32'h1, 4'hF, OKAY);
    expect_read(12'h000, ID_VALUE);

    // axi reset while bvalid waits
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 12'h018;
    s_axi_wdata = 32'h0000_0777;
    s_axi_wstrb = 4'hF;
    do tick(); while (!s_axi_awready);
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    model_pitch = 12'h777;
    while (!s_axi_bvalid) tick();
    tick();
    check(s_axi_bvalid, "bvalid fell without bready");
    reset_axi(4);
    expect_read(12'h018, 32'h0000_0777);
    check(unload_edges.size() == 4, $sformatf("%0d unload commands, expected 4", unload_edges.size()));

    // clears that met an event at their own edge or the edge before
    foreach (clear_edges[c]) begin
      foreach (accept_edges[k]) begin
        if (accept_edges[k] == clear_edges[c]) perf_races[0]++;
        if (accept_edges[k] == clear_edges[c] - 1) perf_races[1]++;
      end
      foreach (write_edges[k]) begin
        if (write_edges[k] == clear_edges[c]) perf_races[2]++;
        if (write_edges[k] == clear_edges[c] - 1) perf_races[3]++;
      end
    end
    check(perf_races[0] > 0 && perf_races[1] > 0 && perf_races[2] > 0 && perf_races[3] > 0,
          $sformatf("clear races not covered: %p", perf_races));

    $display("sau_axi_regs_tb: %0d writes, %0d reads, %0d accepts, %0d bank writes, %0d errors",
             write_count, read_count, accept_edges.size(), write_edges.size(), errors);
    if (errors != 0) $fatal(1, "sau_axi_regs_tb FAILED");
    $display("sau_axi_regs_tb PASSED");
    $finish;
  end

endmodule
