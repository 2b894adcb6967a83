module sau_merge_tb;
  import birch_sau_pkg::*;

  localparam int DEPTH = 4;
  localparam int BUNDLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [LANES-1:0]    res_valid = '0;
  logic [LANES*10-1:0] res_pixel = '0;
  logic [LANES*17-1:0] res_i = '0;
  logic [LANES*17-1:0] res_q = '0;
  logic [LANES-1:0]    grp_valid;
  logic [LANES*10-1:0] grp_pixel;
  logic [LANES*20-1:0] grp_i;
  logic [LANES*20-1:0] grp_q;
  logic [LANES*4-1:0]  grp_count;

  // contributions follow their valid and pixel by one edge
  logic [LANES*17-1:0] next_i = '0;
  logic [LANES*17-1:0] next_q = '0;

  sau_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_i(res_i),
    .res_q(res_q),
    .grp_valid(grp_valid),
    .grp_pixel(grp_pixel),
    .grp_i(grp_i),
    .grp_q(grp_q),
    .grp_count(grp_count)
  );

  always #5 clk = ~clk;

  // expected groups, indexed by bundle age
  logic [LANES-1:0]    want_valid [DEPTH+1];
  logic [LANES*10-1:0] want_pixel [DEPTH+1];
  logic [LANES*20-1:0] want_i [DEPTH+1];
  logic [LANES*20-1:0] want_q [DEPTH+1];
  logic [LANES*4-1:0]  want_count [DEPTH+1];

  int errors = 0;
  int checked_groups = 0;
  int merged_groups = 0;

  task automatic reference(
    input logic [LANES-1:0] valid,
    input logic [LANES*10-1:0] pixel,
    input logic [LANES*17-1:0] value_i,
    input logic [LANES*17-1:0] value_q,
    output logic [LANES-1:0] lead,
    output logic [LANES*20-1:0] sum_i,
    output logic [LANES*20-1:0] sum_q,
    output logic [LANES*4-1:0] count
  );
    lead = '0;
    sum_i = '0;
    sum_q = '0;
    count = '0;
    for (int j = 0; j < LANES; j++) begin
      int first = j;
      int total_i = 0;
      int total_q = 0;
      int members = 0;
      if (!valid[j]) continue;
      for (int k = 0; k < LANES; k++) begin
        if (valid[k] && pixel[k*10 +: 10] == pixel[j*10 +: 10]) begin
          if (k < first) first = k;
          total_i += int'(signed'(value_i[k*17 +: 17]));
          total_q += int'(signed'(value_q[k*17 +: 17]));
          members++;
        end
      end
      if (first == j) begin
        lead[j] = 1'b1;
        sum_i[j*20 +: 20] = 20'(total_i);
        sum_q[j*20 +: 20] = 20'(total_q);
        count[j*4 +: 4] = 4'(members);
      end
    end
  endtask

  function automatic logic [16:0] contribution(input int mode);
    case (mode)
      0: return 17'h10000;
      1: return 17'h0ffff;
      2: return 17'h1ffff;
      default: return 17'($urandom);
    endcase
  endfunction

  task automatic present(input int kind);
    logic [9:0] pool [4];
    for (int p = 0; p < 4; p++) pool[p] = 10'($urandom);
    for (int j = 0; j < LANES; j++) begin
      int extreme = $urandom_range(0, 15);
      case (kind)
        0: begin
          res_valid[j] = 1'($urandom);
          res_pixel[j*10 +: 10] = pool[$urandom_range(0, 3)];
        end
        1: begin
          res_valid[j] = 1'b1;
          res_pixel[j*10 +: 10] = pool[0];
        end
        2: begin
          res_valid[j] = 1'b1;
          res_pixel[j*10 +: 10] = 10'(j * 129 + 7);
        end
        3: begin
          res_valid[j] = 1'b0;
          res_pixel[j*10 +: 10] = pool[0];
        end
        default: begin
          res_valid[j] = 1'($urandom_range(0, 3) != 0);
          res_pixel[j*10 +: 10] = {($urandom_range(0, 1) != 0) ? pool[0][9:2] : pool[1][9:2], 2'(j)};
        end
      endcase
      next_i[j*17 +: 17] = contribution(extreme);
      next_q[j*17 +: 17] = contribution(extreme ^ 1);
    end
  endtask

  task automatic check_output(input int age);
    if (grp_valid !== want_valid[age]) begin
      errors++;
      $display("error at %0t: grp_valid %b, expected %b", $time, grp_valid, want_valid[age]);
      return;
    end
    for (int j = 0; j < LANES; j++) begin
      if (!want_valid[age][j]) continue;
      checked_groups++;
      if (want_count[age][j*4 +: 4] > 1) merged_groups++;
      if (grp_pixel[j*10 +: 10] !== want_pixel[age][j*10 +: 10]
          || grp_i[j*20 +: 20] !== want_i[age][j*20 +: 20]
          || grp_q[j*20 +: 20] !== want_q[age][j*20 +: 20]
          || grp_count[j*4 +: 4] !== want_count[age][j*4 +: 4]) begin
        errors++;
        $display("error at %0t: lane %0d pixel %h i %h q %h count %0d, expected %h %h %h %0d", $time, j,
                 grp_pixel[j*10 +: 10], grp_i[j*20 +: 20], grp_q[j*20 +: 20], grp_count[j*4 +: 4],
                 want_pixel[age][j*10 +: 10], want_i[age][j*20 +: 20], want_q[age][j*20 +: 20],
                 want_count[age][j*4 +: 4]);
      end
    end
  endtask

  // a hang fails the bench
  initial begin
    #1_000_000;
    $fatal(1, "sau_merge_tb did not finish");
  end

  // a falling edge, so the asynchronous resets act
  initial #1 rst_n = 1'b0;

  initial begin
    for (int a = 0; a <= DEPTH; a++) want_valid[a] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < BUNDLES + DEPTH; n++) begin
      @(negedge clk);
      for (int a = DEPTH; a > 0; a--) begin
        want_valid[a] = want_valid[a-1];
        want_pixel[a] = want_pixel[a-1];
        want_i[a] = want_i[a-1];
        want_q[a] = want_q[a-1];
        want_count[a] = want_count[a-1];
      end
      check_output(DEPTH);

      res_i = next_i;
      res_q = next_q;
      if (n < BUNDLES && $urandom_range(0, 7) != 0) begin
        present(n < 64 ? n % 5 : $urandom_range(0, 4));
      end else begin
        res_valid = '0;
        res_pixel = {$urandom, $urandom, $urandom}[LANES*10-1:0];
        next_i = '1;
        next_q = '1;
      end
      reference(res_valid, res_pixel, next_i, next_q, want_valid[0], want_i[0], want_q[0], want_count[0]);
      want_pixel[0] = res_pixel;
    end

    $display("sau_merge_tb: %0d groups checked, %0d merged, %0d errors", checked_groups, merged_groups, errors);
    if (errors != 0 || merged_groups == 0) $fatal(1, "sau_merge_tb FAILED");
    $display("sau_merge_tb PASSED");
    $finish;
  end

endmodule
