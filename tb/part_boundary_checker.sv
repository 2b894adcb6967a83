module part_boundary_checker import birch_sau_pkg::*; (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [LANES_PER_PART-1:0]              op_valid,
  input  logic [LANES_PER_PART*PIXEL_BITS-1:0]   op_pixel,
  input  logic                                   upd_valid,
  input  logic                                   upd_clear,
  input  logic [LANES_PER_PART-1:0]              res_valid,
  input  logic [LANES_PER_PART*PIXEL_BITS-1:0]   res_pixel,
  input  logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_i,
  input  logic [LANES_PER_PART*CONTRIB_BITS-1:0] res_q,
  input  logic                                   rd_valid,
  input  logic [2*ACC_BITS-1:0]                  rd_data,
  input  logic                                   wr_done
);

  localparam int RESULT_EDGES = LANE_STAGES - 2;
  localparam int READ_EDGES = 4;
  localparam int DONE_EDGES = 5;
  localparam int REPORTS = 8;

  logic [LANES_PER_PART-1:0]            result_due [0:RESULT_EDGES];
  logic [LANES_PER_PART*PIXEL_BITS-1:0] pixel_due [0:RESULT_EDGES];
  logic [READ_EDGES:0]                  read_due;
  logic [DONE_EDGES:0]                  done_due;

  logic [LANES_PER_PART*PIXEL_BITS-1:0]   last_pixel;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] last_i;
  logic [LANES_PER_PART*CONTRIB_BITS-1:0] last_q;
  logic [2*ACC_BITS-1:0]                  last_rd_data;
  logic [LANES_PER_PART-1:0]              last_valid = '0;

  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;
  logic hold_ready = 1'b0;
  logic test_last = 1'b1;
  int   failures = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= REPORTS)
      $error("%m: %s", message);
  endtask

  // The ports are read at the falling edge, where every output holds what the
  // last rising edge gave it and every input what the next one registers. A
  // read at the rising edge can see a gated output register either side of it.
  always @(negedge clk) begin
    // rst_n low since the last rising edge, which lost every transfer in flight
    if (rst_n !== 1'b1) begin
      for (int edge_count = 0; edge_count <= RESULT_EDGES; edge_count++)
        result_due[edge_count] = '0;
      read_due = '0;
      done_due = '0;
    end

    // valid outputs
    if (reset_seen && test_mode === 1'b0) begin
      if (res_valid !== result_due[RESULT_EDGES])
        report($sformatf("res_valid is %b, the operations registered %0d edges before give %b", res_valid,
                         RESULT_EDGES, result_due[RESULT_EDGES]));
      for (int lane = 0; lane < LANES_PER_PART; lane++) begin
        if (res_valid[lane] === 1'b1 && result_due[RESULT_EDGES][lane] === 1'b1
            && res_pixel[lane*PIXEL_BITS +: PIXEL_BITS] !== pixel_due[RESULT_EDGES][lane*PIXEL_BITS +: PIXEL_BITS])
          report($sformatf("lane %0d res_pixel is %0d, the operation registered %0d edges before has %0d", lane,
                           res_pixel[lane*PIXEL_BITS +: PIXEL_BITS], RESULT_EDGES,
                           pixel_due[RESULT_EDGES][lane*PIXEL_BITS +: PIXEL_BITS]));
      end
      if (rd_valid !== read_due[READ_EDGES])
        report($sformatf("rd_valid is %b, the clears registered %0d edges before give %b", rd_valid, READ_EDGES,
                         read_due[READ_EDGES]));
      if (wr_done !== done_due[DONE_EDGES])
        report($sformatf("wr_done is %b, the updates registered %0d edges before give %b", wr_done, DONE_EDGES,
                         done_due[DONE_EDGES]));
    end

    // data outputs hold without a transfer, the contribution one edge after its res_valid
    if (hold_ready && test_last === 1'b0 && test_mode === 1'b0 && (rst_n === 1'b1 || reset_last)) begin
      for (int lane = 0; lane < LANES_PER_PART; lane++) begin
        if (res_valid[lane] === 1'b0
            && res_pixel[lane*PIXEL_BITS +: PIXEL_BITS] !== last_pixel[lane*PIXEL_BITS +: PIXEL_BITS])
          report($sformatf("lane %0d res_pixel changed without res_valid: %0d, was %0d", lane,
                           res_pixel[lane*PIXEL_BITS +: PIXEL_BITS], last_pixel[lane*PIXEL_BITS +: PIXEL_BITS]));
        if (last_valid[lane] !== 1'b1
            && (res_i[lane*CONTRIB_BITS +: CONTRIB_BITS] !== last_i[lane*CONTRIB_BITS +: CONTRIB_BITS]
                || res_q[lane*CONTRIB_BITS +: CONTRIB_BITS] !== last_q[lane*CONTRIB_BITS +: CONTRIB_BITS]))
          report($sformatf("lane %0d contribution changed one edge after no res_valid: i %0d q %0d, was %0d %0d", lane,
                           res_i[lane*CONTRIB_BITS +: CONTRIB_BITS], res_q[lane*CONTRIB_BITS +: CONTRIB_BITS],
                           last_i[lane*CONTRIB_BITS +: CONTRIB_BITS], last_q[lane*CONTRIB_BITS +: CONTRIB_BITS]));
      end
      if (rd_valid === 1'b0 && rd_data !== last_rd_data)
        report($sformatf("rd_data changed without rd_valid: 0x%016h, was 0x%016h", rd_data, last_rd_data));
    end

    // inputs that the next rising edge registers; rst_n is registered at the pin too
    for (int edge_count = RESULT_EDGES; edge_count > 0; edge_count--) begin
      result_due[edge_count] = result_due[edge_count-1];
      pixel_due[edge_count] = pixel_due[edge_count-1];
    end
    read_due = read_due << 1;
    done_due = done_due << 1;
    if (rst_n === 1'b1 && !reset_last) begin
      result_due[0] = op_valid;
      pixel_due[0] = op_pixel;
      read_due[0] = upd_valid && upd_clear;
      done_due[0] = upd_valid && !upd_clear;
    end else begin
      result_due[0] = '0;
    end

    last_valid = res_valid;
    last_pixel = res_pixel;
    last_i = res_i;
    last_q = res_q;
    last_rd_data = rd_data;

    // Judging starts once rst_n has been low at two rising edges. From a random
    // start an asynchronous reset need not act in simulation before the second,
    // the first only clearing the reset pin register. Test mode opens every
    // clock gate, so judging stops until the next reset.
    hold_ready = reset_seen;
    if (test_mode !== 1'b0) begin
      reset_seen = 1'b0;
      hold_ready = 1'b0;
    end else if (rst_n === 1'b0 && reset_last) begin
      reset_seen = 1'b1;
    end
    reset_last = rst_n !== 1'b1;
    test_last = test_mode !== 1'b0;
  end

  // Valid outputs clear as soon as rst_n falls. The bench lowers rst_n at a
  // falling edge, so this is read before the rising edge that follows.
  always @(posedge clk) begin
    if (reset_seen && test_mode === 1'b0 && rst_n === 1'b0
        && (res_valid !== '0 || rd_valid !== 1'b0 || wr_done !== 1'b0))
      report($sformatf("res_valid %b, rd_valid %b and wr_done %b while rst_n is low", res_valid, rd_valid, wr_done));
  end

endmodule

bind sau_part part_boundary_checker u_boundary_checker (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .op_valid(op_valid),
  .op_pixel(op_pixel),
  .upd_valid(upd_valid),
  .upd_clear(upd_clear),
  .res_valid(res_valid),
  .res_pixel(res_pixel),
  .res_i(res_i),
  .res_q(res_q),
  .rd_valid(rd_valid),
  .rd_data(rd_data),
  .wr_done(wr_done)
);
