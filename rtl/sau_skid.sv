module sau_skid import birch_sau_pkg::*; #(
  parameter int WIDTH = LANES * 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold_next,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             accepted
);

  localparam int ENTRIES = 3;

  logic [1:0] count;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic       accept;
  logic [1:0] count_after_pop;
  logic [WIDTH-1:0] entry [ENTRIES];

  assign accept = in_valid & in_ready;
  assign head_valid = count != 2'd0;
  assign empty = count == 2'd0;
  assign count_after_pop = count - 2'(pop);

  always_comb begin
    case (read_index)
      2'd0: head_data = entry[0];
      2'd1: head_data = entry[1];
      default: head_data = entry[2];
    endcase
  end

  // pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      count <= count_after_pop + 2'(accept);
      if (accept) begin
        write_index <= (write_index == 2'(ENTRIES - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(ENTRIES - 1)) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // The ready register ignores this edge's accept, so a bundle may still
  // arrive in the cycle after it falls and needs the third entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      in_ready <= !hold_next && count_after_pop <= 2'd1;
      accepted <= accept;
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .en(accept && write_index == 2'(e)),
      .test_en(test_mode),
      .gclk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[e] = stored;
  end

endmodule
