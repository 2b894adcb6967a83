module sau_part_xprop_tb;

  import birch_sau_pkg::*;

  localparam real PERIOD_NS = 6.666;
  localparam int RESET_CYCLES = 8;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n;
  logic armed = 1'b0;

  logic [LANES_PER_PART-1:0] res_valid;
  logic rd_valid;
  logic wr_done;

  always #(PERIOD_NS / 2) clk = !clk;

  sau_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .cfg_pitch('0),
    .op_valid('0),
    .op_pixel('0),
    .op_window('0),
    .res_valid(res_valid),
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
    .rd_valid(rd_valid),
    .rd_data(),
    .wr_done(wr_done)
  );

  control_x_monitor #(.N(LANES_PER_PART + 2)) monitor (
    .clk(clk),
    .armed(armed),
    .control({wr_done, rd_valid, res_valid})
  );

  initial begin
    string names [LANES_PER_PART + 2];
    for (int lane = 0; lane < LANES_PER_PART; lane++) begin
      names[lane] = $sformatf("res_valid[%0d]", lane);
    end
    names[LANES_PER_PART] = "rd_valid";
    names[LANES_PER_PART + 1] = "wr_done";

    // the reset falls from unknown before the first edge
    #(PERIOD_NS / 4);
    rst_n = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (CYCLES) @(posedge clk);
    @(posedge clk);
    if (monitor.report(names) != 0) begin
      $fatal(1, "CONTROL X FAIL");
    end
    $display("CONTROL X PASS");
    $finish;
  end

endmodule
