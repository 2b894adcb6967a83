module bank_forwarding_props import birch_sau_pkg::*; (
  input logic                      upd_valid,
  input logic                      upd_clear,
  input logic [BANK_ADDR_BITS-1:0] upd_addr,
  input logic [MERGED_BITS-1:0]    upd_i,
  input logic [MERGED_BITS-1:0]    upd_q
);

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  // reset for the first cycle only
  logic rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic                  rd_valid;
  logic [2*ACC_BITS-1:0] rd_data;
  logic                  wr_done;

  sau_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .upd_valid(upd_valid),
    .upd_clear(upd_clear),
    .upd_addr(upd_addr),
    .upd_i(upd_i),
    .upd_q(upd_q),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .wr_done(wr_done)
  );

  // two distinct addresses, fixed from a free start value
  logic [BANK_ADDR_BITS-1:0] addr_a;
  logic [BANK_ADDR_BITS-1:0] addr_b;

  always @(posedge clk) begin
    addr_a <= addr_a;
    addr_b <= addr_b;
  end

  always_comb begin
    assume (addr_a != addr_b);
    assume (dut.u_sram_i.tag_a == addr_a && dut.u_sram_i.tag_b == addr_b);
    assume (dut.u_sram_q.tag_a == addr_a && dut.u_sram_q.tag_b == addr_b);
    if (upd_valid) begin
      assume (rst_n);
      assume (upd_addr == addr_a || upd_addr == addr_b);
    end
  end

  // reference op pipeline, P0 to P3
  logic [3:0]             ref_valid = '0;
  logic [3:0]             ref_clear;
  logic [3:0]             ref_slot;
  logic [MERGED_BITS-1:0] ref_i [4];
  logic [MERGED_BITS-1:0] ref_q [4];

  always @(posedge clk) begin
    ref_valid <= {ref_valid[2:0], upd_valid};
    ref_clear <= {ref_clear[2:0], upd_clear};
    ref_slot <= {ref_slot[2:0], upd_addr != addr_a};
    ref_i[0] <= upd_i;
    ref_q[0] <= upd_q;
    for (int s = 1; s < 4; s++) begin
      ref_i[s] <= ref_i[s-1];
      ref_q[s] <= ref_q[s-1];
    end
  end

  // reference accumulators, known once cleared
  logic [ACC_BITS-1:0] acc_i [2];
  logic [ACC_BITS-1:0] acc_q [2];
  logic [1:0]          known = '0;

  logic                  want_rd_valid = 1'b0;
  logic                  want_rd_known = 1'b0;
  logic [2*ACC_BITS-1:0] want_rd_data;
  logic                  done_pending = 1'b0;
  logic                  want_wr_done = 1'b0;

  always @(posedge clk) begin
    want_rd_valid <= ref_valid[3] && ref_clear[3];
    want_rd_known <= known[ref_slot[3]];
    want_rd_data <= {acc_q[ref_slot[3]], acc_i[ref_slot[3]]};
    done_pending <= ref_valid[3] && !ref_clear[3];
    want_wr_done <= done_pending;
    if (ref_valid[3]) begin
      if (ref_clear[3]) begin
        acc_i[ref_slot[3]] <= '0;
        acc_q[ref_slot[3]] <= '0;
        known[ref_slot[3]] <= 1'b1;
      end else begin
        acc_i[ref_slot[3]] <= acc_i[ref_slot[3]] + ACC_BITS'(signed'(ref_i[3]));
        acc_q[ref_slot[3]] <= acc_q[ref_slot[3]] + ACC_BITS'(signed'(ref_q[3]));
      end
    end
  end

  // outputs against the reference
  always_comb begin
    assert (rd_valid == want_rd_valid);
    assert (wr_done == want_wr_done);
    if (rd_valid && want_rd_known) begin
      assert (rd_data == want_rd_data);
    end
  end

  // sram contents as the bank sees them
  function automatic logic [2*ACC_BITS-1:0] stored(input logic [BANK_ADDR_BITS-1:0] addr);
    if (addr == addr_a) begin
      return {dut.u_sram_q.word_a, dut.u_sram_i.word_a};
    end
    return {dut.u_sram_q.word_b, dut.u_sram_i.word_b};
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] slot_addr(input logic slot);
    return slot ? addr_b : addr_a;
  endfunction

  // the sum that left p5 two edges ago
  logic                      ghost_p6_valid = 1'b0;
  logic [BANK_ADDR_BITS-1:0] ghost_p6_addr;

  always @(posedge clk) begin
    ghost_p6_valid <= dut.p5_valid;
    ghost_p6_addr <= dut.p5_addr;
  end

  // invariants that make the proof inductive
  always_comb begin
    if (!rst_n) begin
      assert (ref_valid == '0 && known == '0 && !done_pending && !want_wr_done && !ghost_p6_valid);
    end else begin
      assert (dut.p0_valid == ref_valid[0]);
      assert (dut.p1_valid == ref_valid[1]);
      assert (dut.p2_valid == ref_valid[2]);
      assert (dut.p3_valid == ref_valid[3]);
      assert (dut.p4_update == done_pending);
    end
    if (ref_valid[0]) begin
      assert (dut.p0_clear == ref_clear[0] && dut.p0_addr == slot_addr(ref_slot[0]));
      assert (dut.p0_i == ref_i[0] && dut.p0_q == ref_q[0]);
    end
    if (ref_valid[1]) begin
      assert (dut.p1_clear == ref_clear[1] && dut.p1_addr == slot_addr(ref_slot[1]));
      assert (dut.p1_i == ref_i[1] && dut.p1_q == ref_q[1]);
    end
    if (ref_valid[2]) begin
      assert (dut.p2_clear == ref_clear[2] && dut.p2_addr == slot_addr(ref_slot[2]));
      assert (dut.p2_i == ref_i[2] && dut.p2_q == ref_q[2]);
      if (!(dut.p5_valid && dut.p5_addr == dut.p2_addr)) begin
        assert ({dut.u_sram_q.rd_data, dut.u_sram_i.rd_data} == stored(dut.p2_addr));
      end
    end
    if (ref_valid[3]) begin
      assert (dut.p3_clear == ref_clear[3] && dut.p3_addr == slot_addr(ref_slot[3]));
      assert (dut.p3_i == ref_i[3] && dut.p3_q == ref_q[3]);
      assert (dut.p3_from_p4 == (dut.p4_valid && dut.p4_addr == dut.p3_addr));
      assert (dut.p3_from_p5 == (dut.p5_valid && dut.p5_addr == dut.p3_addr));
      assert (dut.p3_from_p6 == (ghost_p6_valid && ghost_p6_addr == dut.p3_addr));
      if (!dut.p3_from_p5 && !dut.p3_from_p6) begin
        assert (dut.p3_read == stored(dut.p3_addr));
      end
    end
    if (dut.p4_valid) begin
      assert (dut.p4_addr == addr_a || dut.p4_addr == addr_b);
    end
    if (dut.p5_valid) begin
      assert (dut.p5_addr == addr_a || dut.p5_addr == addr_b);
      assert (dut.p5_sum == stored(dut.p5_addr));
    end
    if (ghost_p6_valid && !(dut.p5_valid && dut.p5_addr == ghost_p6_addr)) begin
      assert (dut.p6_sum == stored(ghost_p6_addr));
    end
    for (int s = 0; s < 2; s++) begin
      if (known[s]) begin
        if (dut.p4_valid && dut.p4_addr == slot_addr(1'(s))) begin
          assert (dut.p4_sum == {acc_q[s], acc_i[s]});
        end else begin
          assert (stored(slot_addr(1'(s))) == {acc_q[s], acc_i[s]});
        end
      end
    end
  end

  // same-address ops at distance 1 to 4 that end in a checked read
  logic [8:0] history_valid = '0;
  logic [8:0] history_slot;

  always @(posedge clk) begin
    history_valid <= {history_valid[7:0], upd_valid};
    history_slot <= {history_slot[7:0], upd_addr != addr_a};
  end

  for (genvar d = 1; d <= 4; d++) begin : g_cover
    always_comb begin
      cover (rd_valid && want_rd_known && history_valid[4] && history_valid[4+d]
             && history_slot[4] == history_slot[4+d] && rd_data[ACC_BITS-1:0] != '0);
    end
  end

endmodule
