module birch_sau_xprop_tb;

  import birch_sau_pkg::*;

  localparam real PERIOD_NS = 6.666;
  localparam int RESET_CYCLES = 8;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic armed = 1'b0;

  logic bundle_ready;
  logic pulse_ready;
  logic tile_valid;
  logic tile_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;

  // axi_clk is clk divided by 2, rising edges aligned
  always begin
    #(PERIOD_NS / 2);
    clk = 1'b1;
    axi_clk = !axi_clk;
    #(PERIOD_NS / 2);
    clk = 1'b0;
  end

  birch_sau dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .bundle_valid(1'b0),
    .bundle_ready(bundle_ready),
    .bundle_data('0),
    .pulse_valid(1'b0),
    .pulse_ready(pulse_ready),
    .pulse_data('0),
    .pulse_last(1'b0),
    .tile_valid(tile_valid),
    .tile_ready(1'b1),
    .tile_data(),
    .tile_last(tile_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr('0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  control_x_monitor #(.N(9)) monitor (
    .clk(clk),
    .armed(armed),
    .control({s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, tile_last, tile_valid,
              pulse_ready, bundle_ready})
  );

  // both resets at their shortest from the unknown start, then idle
  initial begin
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    armed = 1'b1;
    repeat (CYCLES) @(posedge clk);
    @(posedge clk);
    if (monitor.report('{"bundle_ready", "pulse_ready", "tile_valid", "tile_last", "s_axi_awready", "s_axi_wready",
                         "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"}) != 0) begin
      $fatal(1, "CONTROL X FAIL");
    end
    $display("CONTROL X PASS");
    $finish;
  end

endmodule
