module sau_admit import birch_sau_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       head_valid,
  input  logic [LANES*13-1:0]        head_data,
  output logic                       pop,
  input  logic [2*LANES-1:0]         window_full,
  output logic [LANES-1:0]           release_valid,
  output logic [LANES-1:0]           release_window,
  output logic [LANES-1:0]           op_valid,
  output logic [LANES*PIXEL_BITS-1:0] op_pixel,
  output logic [LANES-1:0]           op_window,
  output logic [3:0]                 admitted_updates,
  output logic                       busy
);

  localparam int OP_WIDTH = 13;
  localparam logic [3:0] BACKLOG_LIMIT = 4'(QUEUE_DEPTH);

  function automatic logic [3:0] ones(input logic [LANES-1:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      count = count + 4'(bits[k]);
    end
    return count;
  endfunction

  // head field views
  logic [LANES-1:0]            head_active;
  logic [PIXEL_BITS-1:0]       head_pixel [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head_active[l] = head_data[l*OP_WIDTH + OP_ACTIVE_BIT];
    assign head_pixel[l] = head_data[l*OP_WIDTH +: PIXEL_BITS];
  end

  // pairwise compare: a lane counts if no earlier active lane names its pixel
  logic [LANES-1:0]     distinct;
  logic [BANKS*4-1:0]   demand;
  logic [3:0]           total;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      distinct[l] = head_active[l];
      for (int j = 0; j < l; j++) begin
        if (head_active[j] && head_pixel[j] == head_pixel[l]) begin
          distinct[l] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_demand
    logic [LANES-1:0] in_bank;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign in_bank[l] = distinct[l] && head_pixel[l][1:0] == 2'(b);
    end

    assign demand[b*4 +: 4] = ones(in_bank);
  end

  assign total = ones(distinct);

  // compare stage (E1)
  logic                  stage_valid;
  logic [LANES*13-1:0]   stage_ops;
  logic [BANKS*4-1:0]    stage_demand;
  logic [3:0]            stage_total;
  logic                  stage_take;
  logic                  stage_clk;
  logic                  admit;

  assign stage_take = !stage_valid || admit;
  assign pop = stage_take && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_take) begin
      stage_valid <= head_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .en(pop),
    .test_en(test_mode),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_ops <= head_data;
    stage_demand <= demand;
    stage_total <= total;
  end

  // window check
  logic [LANES-1:0] lane_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_ready
    logic active;
    logic window;
    logic last_use;

    assign active = stage_ops[l*OP_WIDTH + OP_ACTIVE_BIT];
    assign window = stage_ops[l*OP_WIDTH + OP_WINDOW_BIT];
    assign last_use = stage_ops[l*OP_WIDTH + OP_LAST_USE_BIT];
    assign lane_ready[l] = !active || window_full[2*l + int'(window)];
    assign release_valid[l] = admit && active && last_use;
    assign release_window[l] = window;
  end

  // backlog model, one per bank
  logic [3:0]       backlog [BANKS];
  logic [3:0]       drained [BANKS];
  logic [BANKS-1:0] bank_fits;

  for (genvar b = 0; b < BANKS; b++) begin : g_backlog
    assign drained[b] = (backlog[b] == 4'd0) ? 4'd0 : backlog[b] - 4'd1;
    assign bank_fits[b] = drained[b] + stage_demand[b*4 +: 4] <= BACKLOG_LIMIT;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog[b] <= 4'd0;
      end else begin
        backlog[b] <= admit ? drained[b] + stage_demand[b*4 +: 4] : drained[b];
      end
    end
  end

  // admission (E2)
  assign admit = stage_valid && (&lane_ready) && (&bank_fits);

  logic issue_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
      admitted_updates <= 4'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        op_valid[l] <= admit && stage_ops[l*OP_WIDTH + OP_ACTIVE_BIT];
      end
      admitted_updates <= admit ? stage_total : 4'd0;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .en(admit),
    .test_en(test_mode),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int l = 0; l < LANES; l++) begin
      op_pixel[l*PIXEL_BITS +: PIXEL_BITS] <= stage_ops[l*OP_WIDTH +: PIXEL_BITS];
      op_window[l] <= stage_ops[l*OP_WIDTH + OP_WINDOW_BIT];
    end
  end

  assign busy = stage_valid || admitted_updates != 4'd0;

endmodule
