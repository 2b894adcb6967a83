module sau_tile_port_tb;

  localparam int PIXELS = 1024;
  localparam int MAX_STAGES = 16;

  // registers from a sweep issue to the fifo write: the sweep's clear, the
  // partition's pin, bank and read registers, then the centre and spine stages
  localparam int PATH_STAGES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        write;
  logic [63:0] write_data;
  logic        issue;
  logic        credit_ok;
  logic        tile_valid;
  logic        tile_ready = 1'b0;
  logic [63:0] tile_data;
  logic        tile_last;
  logic        tile_done;

  sau_tile_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .write(write),
    .write_data(write_data),
    .issue(issue),
    .credit_ok(credit_ok),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_done(tile_done)
  );

  always #5 clk = ~clk;

  initial begin
    #2_000_000;
    $fatal(1, "sau_tile_port_tb did not finish");
  end

  // sweep and read path, +extra_stages=N lengthens the path beyond the credits
  int          extra_stages = 0;
  int          stages = PATH_STAGES;
  logic        sweeping = 1'b0;
  int          issued = 0;
  logic        path_valid [MAX_STAGES];
  logic [63:0] path_data [MAX_STAGES];

  function automatic logic [63:0] pixel_word(input int pixel);
    return {32'(pixel) ^ 32'h5A5A_0000, 32'(pixel)};
  endfunction

  assign issue = sweeping && credit_ok && issued < PIXELS;
  assign write = path_valid[stages-1];
  assign write_data = path_data[stages-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 0;
      for (int k = 0; k < MAX_STAGES; k++) begin
        path_valid[k] <= 1'b0;
      end
    end else begin
      path_valid[0] <= issue;
      path_data[0] <= pixel_word(issued);
      for (int k = 1; k < MAX_STAGES; k++) begin
        path_valid[k] <= path_valid[k-1];
        path_data[k] <= path_data[k-1];
      end
      if (issue) begin
        issued <= issued + 1;
      end
    end
  end

  // tile stream
  int errors = 0;
  int edges = 0;
  int received = 0;
  int first_edge = 0;
  int last_edge = 0;
  int done_count = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 10) begin
        $display("error at %0t: %s", $time, what);
      end
    end
  endtask

  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n && tile_valid && tile_ready) begin
      check(tile_data == pixel_word(received),
            $sformatf("beat %0d carries 0x%016h, expected 0x%016h", received, tile_data, pixel_word(received)));
      check(tile_last == (received == PIXELS - 1), $sformatf("tile_last %b on beat %0d", tile_last, received));
      if (received == 0) begin
        first_edge <= edges;
      end
      if (received == PIXELS - 1) begin
        last_edge <= edges;
      end
      received <= received + 1;
    end
    if (rst_n && tile_done) begin
      done_count <= done_count + 1;
    end
  end

  task automatic tick;
    @(posedge clk);
    #1;
  endtask

  task automatic start_sweep;
    sweeping = 1'b0;
    tick();
    issued = 0;
    received = 0;
    done_count = 0;
    sweeping = 1'b1;
  endtask

  task automatic finish_sweep(input string what);
    int waited;
    waited = 0;
    while (received < PIXELS && waited < 20 * PIXELS) begin
      tick();
      waited++;
    end
    repeat (20) tick();
    check(received == PIXELS, $sformatf("%s: %0d beats received", what, received));
    check(done_count == 1, $sformatf("%s: %0d tile_done pulses", what, done_count));
    check(!tile_valid, $sformatf("%s: a beat after the tile", what));
  endtask

  int stall_beats [3] = '{0, 300, 700};

  initial begin
    void'($value$plusargs("extra_stages=%d", extra_stages));
    stages = PATH_STAGES + extra_stages;

    #1;
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // full rate, one beat every cycle
    tile_ready = 1'b1;
    start_sweep();
    finish_sweep("full rate");
    $display("full rate: %0d beats in %0d cycles", received, last_edge - first_edge + 1);
    check(last_edge - first_edge == PIXELS - 1, "the full-rate sweep missed a cycle");

    // long stalls fill every beat of storage, with random ready around them
    start_sweep();
    while (received < PIXELS) begin
      tile_ready = ($urandom % 3) != 0;
      foreach (stall_beats[k]) begin
        if (received == stall_beats[k]) begin
          tile_ready = 1'b0;
          repeat (40) tick();
          check(!credit_ok, "credits left after a long stall");
          stall_beats[k] = -1;
        end
      end
      tick();
    end
    tile_ready = 1'b1;
    finish_sweep("stalls");

    // every credit is back
    start_sweep();
    finish_sweep("full rate after stalls");
    check(last_edge - first_edge == PIXELS - 1, "the sweep after the stalls missed a cycle");

    $display("sau_tile_port_tb: %0d path stages, %0d errors", stages, errors);
    if (errors != 0) $fatal(1, "sau_tile_port_tb FAILED");
    $display("sau_tile_port_tb PASSED");
    $finish;
  end

endmodule
