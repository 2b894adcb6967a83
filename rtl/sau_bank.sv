module sau_bank import birch_sau_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      upd_valid,
  input  logic                      upd_clear,
  input  logic [BANK_ADDR_BITS-1:0] upd_addr,
  input  logic [MERGED_BITS-1:0]    upd_i,
  input  logic [MERGED_BITS-1:0]    upd_q,
  output logic                      rd_valid,
  output logic [2*ACC_BITS-1:0]     rd_data,
  output logic                      wr_done
);

  logic gclk_p0;
  logic gclk_p1;
  logic gclk_p2;
  logic gclk_p3;
  logic gclk_p4;
  logic gclk_p5;
  logic gclk_p6;
  logic gclk_read;

  logic                      p0_valid;
  logic                      p0_clear;
  logic [BANK_ADDR_BITS-1:0] p0_addr;
  logic [MERGED_BITS-1:0]    p0_i;
  logic [MERGED_BITS-1:0]    p0_q;

  logic                      p1_valid;
  logic                      p1_clear;
  logic [BANK_ADDR_BITS-1:0] p1_addr;
  logic [MERGED_BITS-1:0]    p1_i;
  logic [MERGED_BITS-1:0]    p1_q;

  logic                      p2_valid;
  logic                      p2_clear;
  logic [BANK_ADDR_BITS-1:0] p2_addr;
  logic [MERGED_BITS-1:0]    p2_i;
  logic [MERGED_BITS-1:0]    p2_q;

  logic                      p3_valid;
  logic                      p3_clear;
  logic [BANK_ADDR_BITS-1:0] p3_addr;
  logic [MERGED_BITS-1:0]    p3_i;
  logic [MERGED_BITS-1:0]    p3_q;
  logic [2*ACC_BITS-1:0]     p3_read;
  logic                      p3_from_p4;
  logic                      p3_from_p5;
  logic                      p3_from_p6;

  logic                      p4_valid;
  logic                      p4_update;
  logic [BANK_ADDR_BITS-1:0] p4_addr;
  logic [2*ACC_BITS-1:0]     p4_sum;

  logic                      p5_valid;
  logic [BANK_ADDR_BITS-1:0] p5_addr;
  logic [2*ACC_BITS-1:0]     p5_sum;

  logic [2*ACC_BITS-1:0]     p6_sum;

  logic [2*ACC_BITS-1:0]     sram_read;
  logic [2*ACC_BITS-1:0]     base;
  logic [ACC_BITS-1:0]       sum_i;
  logic [ACC_BITS-1:0]       sum_q;

  // clock gates
  clock_gate u_gate_p0 (.clk(clk), .en(upd_valid), .test_en(test_mode), .gclk(gclk_p0));
  clock_gate u_gate_p1 (.clk(clk), .en(p0_valid), .test_en(test_mode), .gclk(gclk_p1));
  clock_gate u_gate_p2 (.clk(clk), .en(p1_valid), .test_en(test_mode), .gclk(gclk_p2));
  clock_gate u_gate_p3 (.clk(clk), .en(p2_valid), .test_en(test_mode), .gclk(gclk_p3));
  clock_gate u_gate_p4 (.clk(clk), .en(p3_valid), .test_en(test_mode), .gclk(gclk_p4));
  clock_gate u_gate_p5 (.clk(clk), .en(p4_valid), .test_en(test_mode), .gclk(gclk_p5));
  clock_gate u_gate_p6 (.clk(clk), .en(p5_valid), .test_en(test_mode), .gclk(gclk_p6));
  clock_gate u_gate_read (.clk(clk), .en(p3_valid & p3_clear), .test_en(test_mode), .gclk(gclk_read));

  // valids and forwarding selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p3_from_p4 <= 1'b0;
      p3_from_p5 <= 1'b0;
      p3_from_p6 <= 1'b0;
      p4_valid <= 1'b0;
      p4_update <= 1'b0;
      p5_valid <= 1'b0;
      rd_valid <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      p0_valid <= upd_valid;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p3_from_p4 <= p3_valid && p2_addr == p3_addr;
      p3_from_p5 <= p4_valid && p2_addr == p4_addr;
      p3_from_p6 <= p5_valid && p2_addr == p5_addr;
      p4_valid <= p3_valid;
      p4_update <= p3_valid && !p3_clear;
      p5_valid <= p4_valid;
      rd_valid <= p3_valid && p3_clear;
      wr_done <= p4_update;
    end
  end

  // pin registers
  always_ff @(posedge gclk_p0) begin
    p0_clear <= upd_clear;
    p0_addr <= upd_addr;
    p0_i <= upd_i;
    p0_q <= upd_q;
  end

  // band registers, drive the read port
  always_ff @(posedge gclk_p1) begin
    p1_clear <= p0_clear;
    p1_addr <= p0_addr;
    p1_i <= p0_i;
    p1_q <= p0_q;
  end

  // an address that is being written is not read on the same edge, since the sram defines no outcome for that;
  // its sum reaches the adder from p6 instead
  logic read_en;
  assign read_en = p1_valid && !(p4_valid && p4_addr == p1_addr);

  sram_2p_256x32 u_sram_i (
    .clk(clk),
    .wr_en(p4_valid),
    .wr_addr(p4_addr),
    .wr_data(p4_sum[ACC_BITS-1:0]),
    .rd_en(read_en),
    .rd_addr(p1_addr),
    .rd_data(sram_read[ACC_BITS-1:0])
  );

  sram_2p_256x32 u_sram_q (
    .clk(clk),
    .wr_en(p4_valid),
    .wr_addr(p4_addr),
    .wr_data(p4_sum[2*ACC_BITS-1:ACC_BITS]),
    .rd_en(read_en),
    .rd_addr(p1_addr),
    .rd_data(sram_read[2*ACC_BITS-1:ACC_BITS])
  );

  // sram access cycle
  always_ff @(posedge gclk_p2) begin
    p2_clear <= p1_clear;
    p2_addr <= p1_addr;
    p2_i <= p1_i;
    p2_q <= p1_q;
  end

  // read data, straight from the sram pins
  always_ff @(posedge gclk_p3) begin
    p3_clear <= p2_clear;
    p3_addr <= p2_addr;
    p3_i <= p2_i;
    p3_q <= p2_q;
    p3_read <= sram_read;
  end

  // newest in-flight value wins
  always_comb begin
    if (p3_from_p4) begin
      base = p4_sum;
    end else if (p3_from_p5) begin
      base = p5_sum;
    end else if (p3_from_p6) begin
      base = p6_sum;
    end else begin
      base = p3_read;
    end
  end

  assign sum_i = base[ACC_BITS-1:0] + {{(ACC_BITS-MERGED_BITS){p3_i[MERGED_BITS-1]}}, p3_i};
  assign sum_q = base[2*ACC_BITS-1:ACC_BITS] + {{(ACC_BITS-MERGED_BITS){p3_q[MERGED_BITS-1]}}, p3_q};

  // write stage
  always_ff @(posedge gclk_p4) begin
    p4_addr <= p3_addr;
    p4_sum <= p3_clear ? '0 : {sum_q, sum_i};
  end

  // sums not yet readable from the sram
  always_ff @(posedge gclk_p5) begin
    p5_addr <= p4_addr;
    p5_sum <= p4_sum;
  end

  always_ff @(posedge gclk_p6) begin
    p6_sum <= p5_sum;
  end

  // clear read-out, pin register
  always_ff @(posedge gclk_read) begin
    rd_data <= base;
  end

endmodule
