module sau_bank_queue_tb;
  import birch_sau_pkg::*;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [LANES-1:0]    grp_valid = '0;
  logic [LANES*10-1:0] grp_pixel = '0;
  logic [LANES*20-1:0] grp_i = '0;
  logic [LANES*20-1:0] grp_q = '0;
  logic [LANES*4-1:0]  grp_count = '0;
  logic [BANKS-1:0]    q_valid;
  logic [7:0]          q_addr [BANKS];
  logic [19:0]         q_i [BANKS];
  logic [19:0]         q_q [BANKS];
  logic [3:0]          q_count [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sau_bank_queue #(.BANK(b)) dut (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .grp_valid(grp_valid),
      .grp_pixel(grp_pixel),
      .grp_i(grp_i),
      .grp_q(grp_q),
      .grp_count(grp_count),
      .q_valid(q_valid[b]),
      .q_addr(q_addr[b]),
      .q_i(q_i[b]),
      .q_q(q_q[b]),
      .q_count(q_count[b])
    );
  end

  always #5 clk = ~clk;

  // reference queues, head first
  logic [51:0] model [BANKS][$];
  int errors = 0;
  int entries = 0;
  int bypassed = 0;
  int deepest = 0;
  int bursts = 0;

  function automatic int backlog(input int b);
    return (model[b].size() > 0) ? model[b].size() - 1 : 0;
  endfunction

  task automatic make_bundle(input int kind, input bit overflow);
    int room [BANKS];
    int burst_bank = $urandom_range(0, BANKS - 1);
    for (int b = 0; b < BANKS; b++) room[b] = QUEUE_DEPTH - backlog(b);
    if (overflow) room[burst_bank]++;
    grp_valid = '0;
    for (int j = 0; j < LANES; j++) begin
      int bank;
      logic [7:0] address = 8'($urandom);
      case (kind)
        0: bank = burst_bank;
        1: bank = j % BANKS;
        default: bank = $urandom_range(0, BANKS - 1);
      endcase
      grp_pixel[j*10 +: 10] = {address, 2'(bank)};
      grp_i[j*20 +: 20] = 20'($urandom);
      grp_q[j*20 +: 20] = 20'($urandom);
      grp_count[j*4 +: 4] = 4'($urandom_range(1, 8));
      if ((kind == 0 || $urandom_range(0, 2) != 0) && room[bank] > 0) begin
        grp_valid[j] = 1'b1;
        room[bank]--;
      end
    end
    if (overflow) begin
      for (int j = 0; j < LANES; j++) begin
        grp_valid[j] = 1'b1;
        grp_pixel[j*10 +: 2] = 2'(burst_bank);
      end
    end
    if (kind == 0 && grp_valid == '1) bursts++;
  endtask

  task automatic advance_model;
    for (int b = 0; b < BANKS; b++) begin
      if (model[b].size() > 0) void'(model[b].pop_front());
      for (int j = 0; j < LANES; j++) begin
        if (grp_valid[j] && grp_pixel[j*10 +: 2] == 2'(b)) begin
          if (model[b].size() == 0) bypassed++;
          model[b].push_back({grp_pixel[j*10 + 2 +: 8], grp_i[j*20 +: 20], grp_q[j*20 +: 20], grp_count[j*4 +: 4]});
          entries++;
        end
      end
      if (model[b].size() > deepest) deepest = model[b].size();
    end
  endtask

  task automatic check_heads;
    for (int b = 0; b < BANKS; b++) begin
      if (q_valid[b] !== (model[b].size() > 0)) begin
        errors++;
        $display("error at %0t: bank %0d q_valid %b, expected %0d entries", $time, b, q_valid[b], model[b].size());
      end else if (q_valid[b] && {q_addr[b], q_i[b], q_q[b], q_count[b]} !== model[b][0]) begin
        errors++;
        $display("error at %0t: bank %0d head %h, expected %h", $time, b, {q_addr[b], q_i[b], q_q[b], q_count[b]}, model[b][0]);
      end
    end
  endtask

  // a hang fails the bench
  initial begin
    #2_000_000;
    $fatal(1, "sau_bank_queue_tb did not finish");
  end

  // a falling edge, so the asynchronous resets act
  initial #1 rst_n = 1'b0;

  initial begin
    automatic bit overflow = $test$plusargs("overflow");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < CYCLES; n++) begin
      automatic int phase = (n / 1000) % 4;
      @(negedge clk);
      if ((n == 1000 || n == 1001) && overflow) begin
        make_bundle(0, 1'b1);
      end else if (phase == 0 && $urandom_range(0, 3) == 0) begin
        make_bundle(0, 1'b0);
      end else if (phase == 1 && $urandom_range(0, 1) == 0) begin
        make_bundle(1, 1'b0);
      end else if (phase >= 2 && $urandom_range(0, phase) != 0) begin
        make_bundle(2, 1'b0);
      end else begin
        grp_valid = '0;
        grp_pixel = {$urandom, $urandom, $urandom}[LANES*10-1:0];
      end
      @(posedge clk);
      advance_model();
      #1;
      check_heads();
    end

    @(negedge clk);
    grp_valid = '0;
    repeat (QUEUE_DEPTH + 1) begin
      @(posedge clk);
      advance_model();
      #1;
      check_heads();
    end
    if (q_valid != '0) begin
      errors++;
      $display("error: queues not empty at the end");
    end

    $display("sau_bank_queue_tb: %0d entries, %0d bypassed, %0d full bursts, deepest %0d, %0d errors",
             entries, bypassed, bursts, deepest, errors);
    if (errors != 0 || deepest != QUEUE_DEPTH || bursts == 0) $fatal(1, "sau_bank_queue_tb FAILED");
    $display("sau_bank_queue_tb PASSED");
    $finish;
  end

endmodule
