module sau_axi_regs import birch_sau_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axi_clk,
  input  logic               axi_srst_n,
  input  logic               test_mode,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic [23:0]        cfg_tile_x0,
  output logic [23:0]        cfg_tile_y0,
  output logic [11:0]        cfg_tile_pitch,
  output logic               cmd_unload,
  input  logic               st_unloading,
  input  logic               ev_tile_done,
  input  logic               ev_pulse_err,
  input  logic               ev_accept,
  input  logic [BANKS-1:0]   ev_dispatch,
  input  logic [BANKS*4-1:0] ev_dispatch_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'hB15A_0000 + 32'(LANES);
  localparam int DISPATCH_DELAY = 4;

  // register words, address bits 11:2
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CMD = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TILE_X0 = 10'h004;
  localparam logic [9:0] WORD_TILE_Y0 = 10'h005;
  localparam logic [9:0] WORD_TILE_PITCH = 10'h006;
  localparam logic [9:0] WORD_PERF_CYCLE = 10'h008;
  localparam logic [9:0] WORD_PERF_FIRST_ACCEPT = 10'h009;
  localparam logic [9:0] WORD_PERF_LAST_ACCEPT = 10'h00A;
  localparam logic [9:0] WORD_PERF_FIRST_WRITE = 10'h00B;
  localparam logic [9:0] WORD_PERF_LAST_WRITE = 10'h00C;
  localparam logic [9:0] WORD_PERF_UPDATES = 10'h00D;
  localparam logic [9:0] WORD_PERF_BUNDLES = 10'h00E;

  function automatic logic mapped(input logic [9:0] word);
    case (word)
      WORD_ID, WORD_CMD, WORD_STATUS, WORD_TILE_X0, WORD_TILE_Y0, WORD_TILE_PITCH,
      WORD_PERF_CYCLE, WORD_PERF_FIRST_ACCEPT, WORD_PERF_LAST_ACCEPT, WORD_PERF_FIRST_WRITE,
      WORD_PERF_LAST_WRITE, WORD_PERF_UPDATES, WORD_PERF_BUNDLES: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // axi domain state, one flop per step
  logic        write_take;
  logic        write_act;
  logic        idle;
  logic        write_start;
  logic        write_transfer;
  logic        read_transfer;
  logic        phase;
  logic [2:0]  request_x0;
  logic [2:0]  request_y0;
  logic [1:0]  request_pitch;
  logic        request_unload;
  logic        request_perf_clear;
  logic        request_clear_done;
  logic        request_clear_error;
  logic [23:0] write_data;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign idle = ~(write_take | write_act | s_axi_bvalid | s_axi_arready | s_axi_rvalid);
  assign write_start = idle & s_axi_awvalid & s_axi_wvalid;
  assign write_transfer = write_take & s_axi_awvalid & s_axi_wvalid;
  assign read_transfer = s_axi_arready & s_axi_arvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign s_axi_awready = write_take;
  assign s_axi_wready = write_take;

  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      phase <= 1'b0;
      write_take <= 1'b0;
      write_act <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request_x0 <= '0;
      request_y0 <= '0;
      request_pitch <= '0;
      request_unload <= 1'b0;
      request_perf_clear <= 1'b0;
      request_clear_done <= 1'b0;
      request_clear_error <= 1'b0;
    end else begin
      phase <= ~phase;

      // between accesses: a write if awvalid and wvalid are 1, else a read if arvalid alone is 1; taken at the next edge regardless
      if (write_start) begin
        write_take <= 1'b1;
      end else if (idle && !s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid) begin
        s_axi_arready <= 1'b1;
      end

      if (write_transfer) begin
        write_take <= 1'b0;
        write_act <= 1'b1;
        request_x0 <= (write_word == WORD_TILE_X0) ? s_axi_wstrb[2:0] : 3'b000;
        request_y0 <= (write_word == WORD_TILE_Y0) ? s_axi_wstrb[2:0] : 3'b000;
        request_pitch <= (write_word == WORD_TILE_PITCH) ? s_axi_wstrb[1:0] : 2'b00;
        request_unload <= (write_word == WORD_CMD) & s_axi_wstrb[0] & s_axi_wdata[0];
        request_perf_clear <= (write_word == WORD_CMD) & s_axi_wstrb[0] & s_axi_wdata[1];
        request_clear_done <= (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[1];
        request_clear_error <= (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[2];
      end

      // the clk domain acts at this edge
      if (write_act) begin
        write_act <= 1'b0;
        s_axi_bvalid <= 1'b1;
        request_x0 <= '0;
        request_y0 <= '0;
        request_pitch <= '0;
        request_unload <= 1'b0;
        request_perf_clear <= 1'b0;
        request_clear_done <= 1'b0;
        request_clear_error <= 1'b0;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_transfer) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end

      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // write data and read data
  logic write_data_clk;
  logic read_data_clk;

  clock_gate u_write_data_gate (
    .clk(axi_clk),
    .en(write_transfer),
    .test_en(test_mode),
    .gclk(write_data_clk)
  );

  clock_gate u_read_data_gate (
    .clk(axi_clk),
    .en(read_transfer),
    .test_en(test_mode),
    .gclk(read_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata[23:0];
    s_axi_bresp <= mapped(write_word) ? OKAY : SLVERR;
  end

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= read_value;
    s_axi_rresp <= mapped(read_word) ? OKAY : SLVERR;
  end

  // axi_clk phase seen from clk
  logic phase_seen;
  logic axi_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= phase;
    end
  end

  // phase has not yet flipped only in the clk cycle that ends on an axi_clk edge
  assign axi_edge = phase == phase_seen;

  assign cmd_unload = axi_edge & request_unload;

  logic perf_clear;

  assign perf_clear = axi_edge & request_perf_clear;

  // configuration
  logic config_write;
  logic config_clk;

  assign config_write = axi_edge & (|{request_x0, request_y0, request_pitch});

  // The gates below stay open while rst_n is low. A reset held low from the
  // start gives simulation no falling edge, so a clock edge loads the reset values.
  clock_gate u_config_gate (
    .clk(clk),
    .en(config_write | ~rst_n),
    .test_en(test_mode),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tile_x0 <= '0;
      cfg_tile_y0 <= '0;
      cfg_tile_pitch <= 12'd16;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (request_x0[k]) begin
          cfg_tile_x0[8*k +: 8] <= write_data[8*k +: 8];
        end
        if (request_y0[k]) begin
          cfg_tile_y0[8*k +: 8] <= write_data[8*k +: 8];
        end
      end
      if (request_pitch[0]) begin
        cfg_tile_pitch[7:0] <= write_data[7:0];
      end
      if (request_pitch[1]) begin
        cfg_tile_pitch[11:8] <= write_data[11:8];
      end
    end
  end

  // status, an event beats a clear
  logic tile_done;
  logic pulse_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      pulse_error <= 1'b0;
    end else begin
      tile_done <= ev_tile_done | (tile_done & ~(axi_edge & request_clear_done));
      pulse_error <= ev_pulse_err | (pulse_error & ~(axi_edge & request_clear_error));
    end
  end

  // cycle counter
  logic [31:0] cycle;
  logic [31:0] cycle_next;

  assign cycle_next = cycle + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // accept captures
  // ev_accept arrives one edge after its accept, so at a clear it belongs before the clear and is dropped.
  logic        accept_clk;
  logic        accept_armed;
  logic [31:0] first_accept;
  logic [31:0] last_accept;
  logic [31:0] bundles;
  logic [31:0] bundles_next;

  assign bundles_next = bundles + 32'd1;

  clock_gate u_accept_gate (
    .clk(clk),
    .en(ev_accept | perf_clear | ~rst_n),
    .test_en(test_mode),
    .gclk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_armed <= 1'b1;
      first_accept <= '0;
      last_accept <= '0;
      bundles <= '0;
    end else if (perf_clear) begin
      accept_armed <= 1'b1;
      first_accept <= '0;
      last_accept <= '0;
      bundles <= '0;
    end else if (ev_accept) begin
      accept_armed <= 1'b0;
      if (accept_armed) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
      bundles <= bundles_next;
    end
  end

  // dispatches, delayed to their bank write edge
  logic [DISPATCH_DELAY-1:0] dispatched;
  logic [5:0]                dispatch_sum [DISPATCH_DELAY];
  logic [5:0]                dispatch_total;

  always_comb begin
    dispatch_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ev_dispatch[b]) begin
        dispatch_total = dispatch_total + 6'(ev_dispatch_count[4*b +: 4]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatched <= '0;
    end else begin
      dispatched <= {dispatched[DISPATCH_DELAY-2:0], |ev_dispatch};
    end
  end

  always_ff @(posedge clk) begin
    dispatch_sum[0] <= dispatch_total;
    for (int d = 1; d < DISPATCH_DELAY; d++) begin
      dispatch_sum[d] <= dispatch_sum[d-1];
    end
  end

  // write captures, a write at the clear edge counts after it
  logic        bank_write;
  logic        write_clk;
  logic        write_armed;
  logic [31:0] first_write;
  logic [31:0] last_write;
  logic [31:0] updates;

  logic [5:0]  written;

  assign bank_write = dispatched[DISPATCH_DELAY-1];
  assign written = dispatch_sum[DISPATCH_DELAY-1];

  clock_gate u_write_gate (
    .clk(clk),
    .en(bank_write | perf_clear | ~rst_n),
    .test_en(test_mode),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_armed <= 1'b1;
      first_write <= '0;
      last_write <= '0;
      updates <= '0;
    end else if (bank_write) begin
      write_armed <= 1'b0;
      if (write_armed || perf_clear) begin
        first_write <= cycle_next;
      end
      last_write <= cycle_next;
      updates <= perf_clear ? 32'(written) : updates + 32'(written);
    end else if (perf_clear) begin
      write_armed <= 1'b1;
      first_write <= '0;
      last_write <= '0;
      updates <= '0;
    end
  end

  // read mux, with an accept of the last edge folded in
  always_comb begin
    case (read_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_STATUS: read_value = {29'd0, pulse_error, tile_done, st_unloading};
      WORD_TILE_X0: read_value = 32'(signed'(cfg_tile_x0));
      WORD_TILE_Y0: read_value = 32'(signed'(cfg_tile_y0));
      WORD_TILE_PITCH: read_value = 32'(cfg_tile_pitch);
      WORD_PERF_CYCLE: read_value = cycle;
      WORD_PERF_FIRST_ACCEPT: read_value = (ev_accept && accept_armed) ? cycle : first_accept;
      WORD_PERF_LAST_ACCEPT: read_value = ev_accept ? cycle : last_accept;
      WORD_PERF_FIRST_WRITE: read_value = first_write;
      WORD_PERF_LAST_WRITE: read_value = last_write;
      WORD_PERF_UPDATES: read_value = updates;
      WORD_PERF_BUNDLES: read_value = ev_accept ? bundles_next : bundles;
      default: read_value = '0;
    endcase
  end

endmodule
