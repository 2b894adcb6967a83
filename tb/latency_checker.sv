module latency_checker #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               enable,
  input  logic               quiet,
  input  logic [31:0]        stamp,
  input  logic               bundle_valid,
  input  logic               bundle_ready,
  input  logic [16*LANES-1:0] bundle_data,
  input  logic               clear_armed,
  input  logic [31:0]        clear_stamp,
  output int                 errors
);

  localparam int LATENCY = 38;

  typedef enum logic {
    WAITING,
    COUNTING
  } state_t;

  state_t state;
  int bundles;
  int updates;
  int last_lanes;
  logic [31:0] first_accept;
  logic [31:0] last_accept;

  initial begin
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("[%0.3f ns] ERROR PERF registers: %s", $realtime, message);
  endtask

  function automatic int active_lanes(input logic [16*LANES-1:0] data);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(data[16*lane+11]);
    return count;
  endfunction

  always @(posedge clk) begin
    // a clear and an accept at one edge: the accept counts after the clear
    if (!enable || quiet || (clear_armed && stamp == clear_stamp)) begin
      state = WAITING;
      bundles = 0;
      updates = 0;
    end

    if (enable && !quiet && bundle_valid && bundle_ready === 1'b1) begin
      if (state == WAITING)
        first_accept = stamp;
      state = COUNTING;
      last_accept = stamp;
      last_lanes = active_lanes(bundle_data);
      bundles++;
      updates += last_lanes;
    end
  end

  // compares the counters read over AXI once every accepted bundle is written
  task automatic compare(input logic [31:0] first_accept_reg, input logic [31:0] last_accept_reg,
                         input logic [31:0] first_write_reg, input logic [31:0] last_write_reg,
                         input logic [31:0] updates_reg, input logic [31:0] bundles_reg,
                         input logic exact_first, input logic exact_last, input logic [31:0] sweep_stamp);
    int first_latency;
    int last_latency;

    if (bundles_reg !== bundles)
      report($sformatf("PERF_BUNDLES is %0d, %0d bundles were accepted", bundles_reg, bundles));
    if (updates_reg !== updates)
      report($sformatf("PERF_UPDATES is %0d, accepted bundles hold %0d active lanes", updates_reg, updates));
    if (bundles == 0)
      return;

    if (first_accept_reg !== first_accept)
      report($sformatf("PERF_FIRST_ACCEPT is %0d, the first bundle was accepted at PERF_CYCLE %0d",
                       first_accept_reg, first_accept));
    if (last_accept_reg !== last_accept)
      report($sformatf("PERF_LAST_ACCEPT is %0d, the latest bundle was accepted at PERF_CYCLE %0d",
                       last_accept_reg, last_accept));
    if (updates == 0)
      return;

    first_latency = int'(first_write_reg - first_accept);
    last_latency = int'(last_write_reg - last_accept);

    // no write comes sooner than the fixed latency
    if (first_latency < LATENCY)
      report($sformatf("PERF_FIRST_WRITE %0d is less than %0d edges after PERF_FIRST_ACCEPT %0d",
                       first_write_reg, LATENCY, first_accept));
    if (exact_first && first_latency != LATENCY)
      report($sformatf("first bundle passed without waiting but PERF_FIRST_WRITE - PERF_FIRST_ACCEPT is %0d",
                       first_latency));
    if (last_lanes != 0 && last_latency < LATENCY)
      report($sformatf("PERF_LAST_WRITE %0d is less than %0d edges after PERF_LAST_ACCEPT %0d",
                       last_write_reg, LATENCY, last_accept));
    if (exact_last && last_latency != LATENCY)
      report($sformatf("latest bundle passed without waiting but PERF_LAST_WRITE - PERF_LAST_ACCEPT is %0d",
                       last_latency));
    if ($signed(last_write_reg - first_write_reg) < 0)
      report($sformatf("PERF_LAST_WRITE %0d is before PERF_FIRST_WRITE %0d", last_write_reg, first_write_reg));
    if (sweep_stamp != 0 && $signed(sweep_stamp - last_write_reg) <= 0)
      report($sformatf("PERF_LAST_WRITE %0d is not before the first tile beat at PERF_CYCLE %0d",
                       last_write_reg, sweep_stamp));
  endtask

endmodule
