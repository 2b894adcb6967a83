module sau_bank_queue import birch_sau_pkg::*; #(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [LANES-1:0]     grp_valid,
  input  logic [LANES*10-1:0]  grp_pixel,
  input  logic [LANES*20-1:0]  grp_i,
  input  logic [LANES*20-1:0]  grp_q,
  input  logic [LANES*4-1:0]   grp_count,
  output logic                 q_valid,
  output logic [7:0]           q_addr,
  output logic [19:0]          q_i,
  output logic [19:0]          q_q,
  output logic [3:0]           q_count
);

  localparam int ENTRY_BITS = BANK_ADDR_BITS + 2 * MERGED_BITS + 4;
  localparam int SLOTS = QUEUE_DEPTH - 1;

  // crossbar
  logic [LANES-1:0]      take;
  logic [ENTRY_BITS-1:0] arriving [LANES];
  logic [3:0]            rank [LANES];
  logic [3:0]            arrivals;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      take[j] = grp_valid[j] & (grp_pixel[j*PIXEL_BITS +: 2] == 2'(BANK));
      arriving[j] = {grp_pixel[j*PIXEL_BITS + 2 +: BANK_ADDR_BITS],
                     grp_i[j*MERGED_BITS +: MERGED_BITS],
                     grp_q[j*MERGED_BITS +: MERGED_BITS],
                     grp_count[j*4 +: 4]};
    end
  end

  // arrival order, lowest lane first
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rank[j] = '0;
      for (int k = 0; k < j; k++) begin
        rank[j] = rank[j] + 4'(take[k]);
      end
    end
    arrivals = rank[LANES-1] + 4'(take[LANES-1]);
  end

  // occupancy
  logic [2:0]            held;
  logic [3:0]            total;
  logic [ENTRY_BITS-1:0] slot [SLOTS];

  assign total = 4'(held) + arrivals;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      q_valid <= 1'b0;
    end else begin
      held <= (total == 4'd0) ? 3'd0 : 3'(total - 4'd1);
      q_valid <= total != 4'd0;
    end
  end

  // arrivals by queue position, the head being position 0
  logic [ENTRY_BITS-1:0] placed [QUEUE_DEPTH];

  always_comb begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      placed[p] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (take[j] && 3'(held) <= 3'(p) && rank[j] == 4'(p - int'(held))) begin
          placed[p] = placed[p] | arriving[j];
        end
      end
    end
  end

  // head register
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .en(total != 4'd0),
    .test_en(test_mode),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {q_addr, q_i, q_q, q_count} <= (held != 3'd0) ? slot[0] : placed[0];
  end

  // storage behind the head, moving up one place per cycle
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] entry_next;

    clock_gate u_slot_gate (
      .clk(clk),
      .en(total >= 4'(s + 2)),
      .test_en(test_mode),
      .gclk(slot_clk)
    );

    if (s + 1 < SLOTS) begin : g_shift
      assign entry_next = (held > 3'(s + 1)) ? slot[s+1] : placed[s+1];
    end else begin : g_tail
      assign entry_next = placed[s+1];
    end

    always_ff @(posedge slot_clk) begin
      entry <= entry_next;
    end

    assign slot[s] = entry;
  end

  // The check skips the first edge, where a random start can hold unknown counts
  // before any reset has acted. In reset the counts are zero, so it cannot fire there.
  no_overflow: assert property (@(posedge clk) ##1 total <= 4'(QUEUE_DEPTH))
    else $error("bank %0d queue overflow: %0d entries", BANK, total);

endmodule
