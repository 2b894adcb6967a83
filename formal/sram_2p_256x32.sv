module sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [7:0]  tag_a;
  logic [7:0]  tag_b;
  logic [31:0] word_a;
  logic [31:0] word_b;

  // left undriven, so the solver picks it afresh at every step
  logic [31:0] collision_data;

  // two tracked addresses, fixed from a free start value
  always_ff @(posedge clk) begin
    tag_a <= tag_a;
    tag_b <= tag_b;
  end

  // only the tracked words are modelled
  always_comb begin
    if (rd_en) begin
      assert (rd_addr == tag_a || rd_addr == tag_b);
    end
    if (wr_en) begin
      assert (wr_addr == tag_a || wr_addr == tag_b);
    end
    assert (!(rd_en && wr_en && rd_addr == wr_addr));
  end

  always_ff @(posedge clk) begin
    if (wr_en && wr_addr == tag_a) begin
      word_a <= wr_data;
    end else if (wr_en && wr_addr == tag_b) begin
      word_b <= wr_data;
    end
  end

  // a read that meets a write of its own address returns anything
  always_ff @(posedge clk) begin
    if (rd_en) begin
      if (wr_en && wr_addr == rd_addr) begin
        rd_data <= collision_data;
      end else if (rd_addr == tag_a) begin
        rd_data <= word_a;
      end else begin
        rd_data <= word_b;
      end
    end
  end

endmodule
