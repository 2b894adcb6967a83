module birch_sau_scan_tb;

  import birch_sau_pkg::*;

  localparam real PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  string chains;
  string part_chains;

  always #(PERIOD_NS / 2) clk = !clk;

  // the tester clock on both clock ports, resets released, every other input quiet
  birch_sau dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .bundle_valid(1'b0),
    .bundle_ready(),
    .bundle_data('0),
    .pulse_valid(1'b0),
    .pulse_ready(),
    .pulse_data('0),
    .pulse_last(1'b0),
    .tile_valid(),
    .tile_ready(1'b0),
    .tile_data(),
    .tile_last(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(.CHAINS(SCAN_CHAINS)) shifter (
    .clk(clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

  // the partitions' chains come first, then the top's own
  initial begin
    if (!$value$plusargs("chains=%s", chains) || !$value$plusargs("part_chains=%s", part_chains)) begin
      $fatal(1, "give the chain lists as +chains=FILE +part_chains=FILE");
    end
    for (int part = 0; part < PARTS; part++) begin
      shifter.read_chains(part_chains, part * PART_SCAN_CHAINS);
    end
    shifter.read_chains(chains, 0);
    shifter.shift_and_check();
    if (shifter.misses != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
