module sau_bank_tb;
  import birch_sau_pkg::*;

  localparam int CYCLES = 200000;
  localparam int EPOCH = 1000;
  localparam int RING = 8;
  localparam int READ_EDGES = 4;
  localparam int DONE_EDGES = 5;
  localparam int ADDRESSES = 1 << BANK_ADDR_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_clear = 1'b0;
  logic [BANK_ADDR_BITS-1:0] upd_addr = '0;
  logic [MERGED_BITS-1:0] upd_i = '0;
  logic [MERGED_BITS-1:0] upd_q = '0;
  logic rd_valid;
  logic [2*ACC_BITS-1:0] rd_data;
  logic wr_done;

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

  always #5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // reference accumulators
  logic [ACC_BITS-1:0] ref_i [ADDRESSES];
  logic [ACC_BITS-1:0] ref_q [ADDRESSES];
  logic                known [ADDRESSES];
  int                  last_edge [ADDRESSES];
  logic                last_clear [ADDRESSES];

  // expected outputs, indexed by edge
  logic                  want_rd_valid [RING];
  logic                  want_rd_check [RING];
  logic [2*ACC_BITS-1:0] want_rd_data [RING];
  logic                  want_wr_done [RING];

  // same-address distances seen, by kind of the later and earlier op
  int hits [2][2][5];
  int errors = 0;
  int updates = 0;
  int clears = 0;
  int checked_reads = 0;

  logic [BANK_ADDR_BITS-1:0] pool [4];
  string kind_name [2] = '{"update", "clear"};

  function automatic logic [MERGED_BITS-1:0] addend();
    case ($urandom_range(0, 15))
      0: return {1'b0, {(MERGED_BITS-1){1'b1}}};
      1: return {1'b1, {(MERGED_BITS-1){1'b0}}};
      2: return '1;
      default: return MERGED_BITS'($urandom);
    endcase
  endfunction

  task automatic check_outputs();
    int slot = edge_count % RING;
    if (rd_valid !== want_rd_valid[slot] || wr_done !== want_wr_done[slot]) begin
      errors++;
      $display("error at edge %0d: rd_valid %b wr_done %b, expected %b %b", edge_count,
               rd_valid, wr_done, want_rd_valid[slot], want_wr_done[slot]);
    end else if (want_rd_check[slot]) begin
      checked_reads++;
      if (rd_data !== want_rd_data[slot]) begin
        errors++;
        $display("error at edge %0d: rd_data %h, expected %h", edge_count, rd_data, want_rd_data[slot]);
      end
    end
    want_rd_valid[slot] = 1'b0;
    want_rd_check[slot] = 1'b0;
    want_wr_done[slot] = 1'b0;
  endtask

  // drive one op for the next edge and update the reference
  task automatic issue(input logic valid, input logic clear, input logic [BANK_ADDR_BITS-1:0] addr);
    int next_edge = edge_count + 1;
    int distance;
    upd_valid = valid;
    upd_clear = clear;
    upd_addr = addr;
    upd_i = addend();
    upd_q = addend();
    if (!valid) return;

    distance = next_edge - last_edge[addr];
    if (distance <= 4) hits[clear][last_clear[addr]][distance]++;
    last_edge[addr] = next_edge;
    last_clear[addr] = clear;

    if (clear) begin
      clears++;
      want_rd_valid[(next_edge + READ_EDGES) % RING] = 1'b1;
      want_rd_check[(next_edge + READ_EDGES) % RING] = known[addr];
      want_rd_data[(next_edge + READ_EDGES) % RING] = {ref_q[addr], ref_i[addr]};
      ref_i[addr] = '0;
      ref_q[addr] = '0;
      known[addr] = 1'b1;
    end else begin
      updates++;
      want_wr_done[(next_edge + DONE_EDGES) % RING] = 1'b1;
      ref_i[addr] = ref_i[addr] + ACC_BITS'(signed'(upd_i));
      ref_q[addr] = ref_q[addr] + ACC_BITS'(signed'(upd_q));
    end
  endtask

  task automatic next_cycle(input logic valid, input logic clear, input logic [BANK_ADDR_BITS-1:0] addr);
    @(negedge clk);
    check_outputs();
    issue(valid, clear, addr);
  endtask

  initial begin
    for (int a = 0; a < ADDRESSES; a++) begin
      ref_i[a] = '0;
      ref_q[a] = '0;
      known[a] = 1'b0;
      last_edge[a] = -100;
      last_clear[a] = 1'b0;
    end
    for (int s = 0; s < RING; s++) begin
      want_rd_valid[s] = 1'b0;
      want_rd_check[s] = 1'b0;
      want_wr_done[s] = 1'b0;
    end

    // reset with traffic held off
    repeat (4) next_cycle(1'b0, 1'b0, '0);
    rst_n = 1'b1;

    // clear sweep, as after reset
    for (int a = 0; a < ADDRESSES; a++) next_cycle(1'b1, 1'b1, BANK_ADDR_BITS'(a));

    // random traffic on a few addresses at a time
    for (int n = 0; n < CYCLES; n++) begin
      logic valid;
      logic clear;
      logic [BANK_ADDR_BITS-1:0] addr;
      if (n % EPOCH == 0) begin
        for (int p = 0; p < 4; p++) pool[p] = BANK_ADDR_BITS'($urandom);
      end
      valid = $urandom_range(0, 7) != 0;
      clear = $urandom_range(0, 5) == 0;
      addr = $urandom_range(0, 15) == 0 ? BANK_ADDR_BITS'($urandom) : pool[$urandom_range(0, 3)];
      next_cycle(valid, clear, addr);
    end

    // read back every accumulator
    repeat (RING) next_cycle(1'b0, 1'b0, '0);
    for (int a = 0; a < ADDRESSES; a++) next_cycle(1'b1, 1'b1, BANK_ADDR_BITS'(a));
    repeat (RING) next_cycle(1'b0, 1'b0, '0);

    for (int later = 0; later < 2; later++) begin
      for (int earlier = 0; earlier < 2; earlier++) begin
        $display("sau_bank_tb: %s after %s at distance 1 to 4: %0d %0d %0d %0d",
                 kind_name[later], kind_name[earlier],
                 hits[later][earlier][1], hits[later][earlier][2], hits[later][earlier][3], hits[later][earlier][4]);
        for (int d = 1; d <= 4; d++) begin
          if (hits[later][earlier][d] == 0) begin
            errors++;
            $display("error: no same-address pair at distance %0d", d);
          end
        end
      end
    end
    $display("sau_bank_tb: %0d updates, %0d clears, %0d reads checked, %0d errors", updates, clears, checked_reads, errors);
    if (errors != 0 || checked_reads < ADDRESSES) $fatal(1, "sau_bank_tb FAILED");
    $display("sau_bank_tb PASSED");
    $finish;
  end

endmodule
