module sau_part_scan_tb;

  import birch_sau_pkg::*;

  localparam real PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  string chains;

  always #(PERIOD_NS / 2) clk = !clk;

  // shift mode, every other input quiet
  sau_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_pitch('0),
    .op_valid('0),
    .op_pixel('0),
    .op_window('0),
    .res_valid(),
    .res_pixel(),
    .res_i(),
    .res_q(),
    .load_valid(1'b0),
    .load_lane('0),
    .load_window(1'b0),
    .load_kind('0),
    .load_word('0),
    .load_data('0),
    .upd_valid(1'b0),
    .upd_clear(1'b0),
    .upd_addr('0),
    .upd_i('0),
    .upd_q('0),
    .rd_valid(),
    .rd_data(),
    .wr_done()
  );

  scan_shift_checker #(.CHAINS(PART_SCAN_CHAINS)) shifter (
    .clk(clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

  initial begin
    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "give the chain list as +chains=FILE");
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
