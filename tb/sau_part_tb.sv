`timescale 1ns / 1ps

module sau_part_tb;
  import birch_sau_pkg::*;

  localparam int LINE_BITS = 168;
  localparam int MAX_LINES = 8192;
  localparam int MAX_RESULTS = 8192;
  localparam int MAX_READS = 2048;
  localparam int RESULT_EDGES = 22;
  localparam int READ_EDGES = 4;
  localparam int DONE_EDGES = 5;
  localparam int RING = 64;
  localparam int REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  logic [PITCH_BITS-1:0]                  cfg_pitch = '0;
  logic [LANES_PER_PART-1:0]              op_valid = '0;
  logic [LANES_PER_PART*PIXEL_BITS-1:0]   op_pixel = '0;
  logic [LANES_PER_PART-1:0]              op_window = '0;
  logic [LANES_PER_PART-1:0]              res_valid;
  logic [LANES_PER_PART*PIXEL_BITS-1:0]   res_pixel;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_i;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_q;
  logic                                   load_valid = 1'b0;
  logic [LANES_PER_PART-1:0]              load_lane = '0;
  logic                                   load_window = 1'b0;
  logic [1:0]                             load_kind = '0;
  logic [WORD_ADDR_BITS-1:0]              load_word = '0;
  logic [63:0]                            load_data = '0;
  logic                                   upd_valid = 1'b0;
  logic                                   upd_clear = 1'b0;
  logic [BANK_ADDR_BITS-1:0]              upd_addr = '0;
  logic [MERGED_BITS-1:0]                 upd_i = '0;
  logic [MERGED_BITS-1:0]                 upd_q = '0;
  logic                                   rd_valid;
  logic [2*ACC_BITS-1:0]                  rd_data;
  logic                                   wr_done;

  sau_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_pitch(cfg_pitch),
    .op_valid(op_valid),
    .op_pixel(op_pixel),
    .op_window(op_window),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_i(res_i),
    .res_q(res_q),
    .load_valid(load_valid),
    .load_lane(load_lane),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .upd_valid(upd_valid),
    .upd_clear(upd_clear),
    .upd_addr(upd_addr),
    .upd_i(upd_i),
    .upd_q(upd_q),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .wr_done(wr_done)
  );

  // case files
  logic [LINE_BITS-1:0] stimulus [0:MAX_LINES];
  logic [43:0]          results [0:MAX_RESULTS];
  logic [64:0]          reads [0:MAX_READS];
  int lines;
  int result_count;
  int read_count;
  string case_name;

  // clock
  real period_ns = 6.666;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // expectations by input line, in a ring as deep as the longest latency
  logic        op_live [LANES_PER_PART][RING];
  logic [43:0] op_expect [LANES_PER_PART][RING];
  logic        clear_live [RING];
  logic [64:0] clear_expect [RING];
  logic        update_live [RING];

  int line = 0;
  int errors = 0;
  int next_result = 0;
  int next_read = 0;
  int results_checked = 0;
  int reads_checked = 0;
  int updates_done = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTS)
      $display("ERROR line %0d: %s", line, message);
    if (errors == REPORTS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // boundary state
  logic rst_last = 1'b1;
  logic judging = 1'b0;
  logic holding = 1'b0;
  int   reset_edges = 0;
  logic [LANES_PER_PART-1:0]              valid_last = '0;
  logic [LANES_PER_PART-1:0]              iq_due = '0;
  logic [43:0]                            iq_expect [LANES_PER_PART];
  logic [LANES_PER_PART*PIXEL_BITS-1:0]   pixel_last;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] i_last;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] q_last;
  logic [2*ACC_BITS-1:0]                  rd_data_last;

  function automatic int slot(input int offset);
    return (line - offset + 4 * RING) % RING;
  endfunction

  task automatic kill_in_flight();
    for (int entry = 0; entry < RING; entry++) begin
      for (int lane = 0; lane < LANES_PER_PART; lane++)
        op_live[lane][entry] = 1'b0;
      clear_live[entry] = 1'b0;
      update_live[entry] = 1'b0;
    end
    iq_due = '0;
  endtask

  // outputs after the last rising edge, against the lines registered before it
  task automatic check_outputs();
    logic [LANES_PER_PART-1:0] valid_expect;
    logic [43:0] expected;
    logic [9:0] pixel;
    logic [16:0] value_i;
    logic [16:0] value_q;

    for (int lane = 0; lane < LANES_PER_PART; lane++)
      valid_expect[lane] = op_live[lane][slot(RESULT_EDGES + 1)];

    if (judging) begin
      if (res_valid !== valid_expect)
        report($sformatf("res_valid %b, operations registered %0d edges before give %b", res_valid, RESULT_EDGES,
                         valid_expect));
      if (rd_valid !== clear_live[slot(READ_EDGES + 1)])
        report($sformatf("rd_valid %b, a clear registered %0d edges before gives %b", rd_valid, READ_EDGES,
                         clear_live[slot(READ_EDGES + 1)]));
      if (wr_done !== update_live[slot(DONE_EDGES + 1)])
        report($sformatf("wr_done %b, an update registered %0d edges before gives %b", wr_done, DONE_EDGES,
                         update_live[slot(DONE_EDGES + 1)]));
    end

    for (int lane = 0; lane < LANES_PER_PART; lane++) begin
      pixel = res_pixel[lane*PIXEL_BITS +: PIXEL_BITS];
      value_i = res_i[lane*CONTRIB_BITS +: CONTRIB_BITS];
      value_q = res_q[lane*CONTRIB_BITS +: CONTRIB_BITS];

      // contribution one edge after its pixel
      if (iq_due[lane]) begin
        results_checked++;
        if (value_i !== iq_expect[lane][33:17] || value_q !== iq_expect[lane][16:0])
          report($sformatf("lane %0d pixel %0d: i %0d q %0d, expected %0d %0d", lane, iq_expect[lane][43:34],
                           $signed(value_i), $signed(value_q), $signed(iq_expect[lane][33:17]),
                           $signed(iq_expect[lane][16:0])));
      end
      iq_due[lane] = 1'b0;

      if (judging && res_valid[lane] === 1'b1 && valid_expect[lane]) begin
        expected = op_expect[lane][slot(RESULT_EDGES + 1)];
        if (pixel !== expected[43:34])
          report($sformatf("lane %0d result for pixel %0d, expected pixel %0d", lane, pixel, expected[43:34]));
        iq_due[lane] = 1'b1;
        iq_expect[lane] = expected;
      end

      // data outputs hold between results
      if (holding) begin
        if (res_valid[lane] !== 1'b1 && pixel !== pixel_last[lane*PIXEL_BITS +: PIXEL_BITS])
          report($sformatf("lane %0d res_pixel changed to %0d without res_valid", lane, pixel));
        if (valid_last[lane] !== 1'b1
            && (value_i !== i_last[lane*CONTRIB_BITS +: CONTRIB_BITS]
                || value_q !== q_last[lane*CONTRIB_BITS +: CONTRIB_BITS]))
          report($sformatf("lane %0d res_i, res_q changed to %0d %0d an edge after no result", lane,
                           $signed(value_i), $signed(value_q)));
      end
    end

    if (judging && rd_valid === 1'b1 && clear_live[slot(READ_EDGES + 1)]) begin
      reads_checked++;
      if (clear_expect[slot(READ_EDGES + 1)][64] && rd_data !== clear_expect[slot(READ_EDGES + 1)][63:0])
        report($sformatf("clear read 0x%016h, expected 0x%016h", rd_data, clear_expect[slot(READ_EDGES + 1)][63:0]));
    end
    if (holding && rd_valid !== 1'b1 && rd_data !== rd_data_last)
      report($sformatf("rd_data changed to 0x%016h without rd_valid", rd_data));
    if (wr_done === 1'b1)
      updates_done++;

    valid_last = res_valid;
    pixel_last = res_pixel;
    i_last = res_i;
    q_last = res_q;
    rd_data_last = rd_data;
  endtask

  // one input line, driven for the next rising edge
  task automatic drive(input logic [LINE_BITS-1:0] word);
    logic ignored;
    logic rst_next;

    rst_next = word[163];
    ignored = !rst_next || !rst_last;
    if (!rst_next && rst_last)
      kill_in_flight();

    op_valid = word[1:0];
    op_window = word[3:2];
    op_pixel = word[23:4];
    load_valid = word[24];
    load_lane = word[26:25];
    load_window = word[27];
    load_kind = word[29:28];
    load_word = word[36:30];
    load_data = word[100:37];
    upd_valid = word[101];
    upd_clear = word[102];
    upd_addr = word[110:103];
    upd_i = word[130:111];
    upd_q = word[150:131];
    cfg_pitch = word[162:151];
    test_mode = word[164];
    rst_n = rst_next;

    for (int lane = 0; lane < LANES_PER_PART; lane++) begin
      op_live[lane][slot(0)] = 1'b0;
      if (op_valid[lane] && !ignored) begin
        if (next_result >= result_count) begin
          report("more operations than expected results");
        end else begin
          op_live[lane][slot(0)] = 1'b1;
          op_expect[lane][slot(0)] = results[next_result + 1];
          next_result++;
        end
      end
    end
    clear_live[slot(0)] = 1'b0;
    update_live[slot(0)] = 1'b0;
    if (upd_valid && !ignored) begin
      if (upd_clear) begin
        if (next_read >= read_count) begin
          report("more clears than expected reads");
        end else begin
          clear_live[slot(0)] = 1'b1;
          clear_expect[slot(0)] = reads[next_read + 1];
          next_read++;
        end
      end else begin
        update_live[slot(0)] = 1'b1;
      end
    end

    // a falling reset clears the valid outputs at once
    #0.1;
    if (!rst_next && rst_last && judging && (res_valid !== '0 || rd_valid !== 1'b0 || wr_done !== 1'b0))
      report($sformatf("res_valid %b, rd_valid %b, wr_done %b after rst_n fell", res_valid, rd_valid, wr_done));
    rst_last = rst_next;
  endtask

  // From a random start the first reset may act only at a rising edge, so judging starts after two
  // edges with rst_n low. Test mode opens every clock gate, so holding is judged again only after
  // rst_n has been low at an edge after it.
  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      judging <= 1'b0;
      holding <= 1'b0;
      reset_edges <= 0;
    end else if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1) begin
        judging <= 1'b1;
        holding <= 1'b1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/part_cases/", case_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/part_cases/", case_name, ".results.hex"}, results);
    $readmemh({"tests/part_cases/", case_name, ".reads.hex"}, reads);
    lines = int'(stimulus[0]);
    result_count = int'(results[0]);
    read_count = int'(reads[0]);
    if (lines < 1 || lines > MAX_LINES || result_count > MAX_RESULTS || read_count > MAX_READS) begin
      $display("ERROR case %s: %0d lines, %0d results, %0d reads do not fit", case_name, lines, result_count,
               read_count);
      $display("BENCH FAIL");
      $finish;
    end
    kill_in_flight();

    for (line = 0; line < lines + RING; line++) begin
      @(negedge clk);
      check_outputs();
      drive(line < lines ? stimulus[line + 1] : LINE_BITS'(1) << 163 | LINE_BITS'(cfg_pitch) << 151);
    end

    if (next_result != result_count || next_read != read_count)
      report($sformatf("%0d of %0d operations and %0d of %0d clears issued", next_result, result_count,
                       next_read, read_count));
    $display("case %s: %0d lines, %0d results and %0d reads checked, %0d bank writes", case_name, lines,
             results_checked, reads_checked, updates_done);
    if (errors == 0 && results_checked + reads_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(1ms);
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
