--- a/tb/birch_sau_tb.sv
+++ b/tb/birch_sau_tb.sv
@@ -34,7 +34,10 @@
   localparam logic [31:0] STATUS_UNLOADING = 32'h1;
   localparam logic [31:0] STATUS_TILE_DONE = 32'h2;
   localparam logic [31:0] STATUS_PULSE_ERR = 32'h4;
-  localparam logic [31:0] ID_VALUE = 32'hB15A_0000 + LANES;
+  localparam logic [31:0] STATUS_STALLED = 32'h8;
+  localparam logic [15:0] BLOCK_CODE = 16'hB15A;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {BLOCK_CODE, METAL_REVISION, 8'(LANES)};
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -191,6 +194,34 @@
     $display("[%0.3f ns] %s", $realtime, message);
   endfunction
 
+  // STATUS.STALLED as the interface states it, with its value after every edge, so that a read is
+  // judged at the edge that it shows
+  localparam int HISTORY = 1024;
+  logic stalled_model;
+  logic stalled_history [HISTORY];
+  logic stalled_clear_armed = 1'b0;
+  logic [31:0] stalled_clear_stamp = '0;
+  logic [31:0] last_stall_stamp = '0;
+  int stall_edges = 0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stalled_model <= 1'b0;
+    end else if (core_sync[1]) begin
+      if (bundle_valid && !bundle_ready) begin
+        stalled_model <= 1'b1;
+        stalled_history[stamp % HISTORY] <= 1'b1;
+        last_stall_stamp <= stamp;
+        stall_edges <= stall_edges + 1;
+      end else if (stalled_clear_armed && stamp == stalled_clear_stamp) begin
+        stalled_model <= 1'b0;
+        stalled_history[stamp % HISTORY] <= 1'b0;
+      end else begin
+        stalled_history[stamp % HISTORY] <= stalled_model;
+      end
+    end
+  end
+
   // port checkers
   logic bundle_freeze = 1'b0;
   logic bundle_abort = 1'b0;
@@ -612,6 +643,10 @@
     end
     if (address == REG_CMD && strobes[0] && data[0])
       unload_stamp = write_stamp;
+    if (address == REG_STATUS && strobes[0] && data[3]) begin
+      stalled_clear_stamp = write_stamp;
+      stalled_clear_armed = 1'b1;
+    end
 
     repeat (response_hold + $urandom_range(response_delay)) begin
       axi_step();
@@ -715,17 +750,57 @@
       fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected OKAY", data, address, response));
   endtask
 
+  // the edge that a read shows, as PERF_CYCLE read then gives it, counted back from the edge that takes the read
+  int read_offset = -1;
+
+  task automatic learn_read_offset();
+    logic [31:0] value;
+    logic [1:0] response;
+    logic aborted;
+    axi_read_raw(REG_PERF_CYCLE, value, response, aborted);
+    if (aborted || response !== OKAY || value == 0) begin
+      fail($sformatf("PERF_CYCLE read for the edge of a STATUS read answered %b with %0d", response, value));
+      return;
+    end
+    read_offset = int'(read_stamp - value);
+    note($sformatf("a read shows the edge %0d edges before the one that takes it", read_offset));
+  endtask
+
   task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
     logic [1:0] response;
     logic aborted;
+    if (address == REG_STATUS && read_offset < 0)
+      learn_read_offset();
     axi_read_raw(address, data, response, aborted);
     if (!aborted && response !== OKAY)
       fail($sformatf("read of 0x%03h answered %b, expected OKAY", address, response));
   endtask
 
+  // STALLED of the model at the edge that the latest read shows
+  function automatic logic stalled_seen();
+    logic [31:0] seen_at;
+    if (read_offset < 0)
+      return 1'bx;
+    seen_at = read_stamp - 32'(read_offset);
+    if (seen_at == 0 || read_stamp == 0)
+      return 1'b0;
+    if ($signed(stamp - seen_at) < 0 || $signed(stamp - seen_at) >= HISTORY) begin
+      fail($sformatf("STATUS read at PERF_CYCLE %0d is out of the model's reach", seen_at));
+      return 1'bx;
+    end
+    return stalled_history[seen_at % HISTORY];
+  endfunction
+
+  function automatic logic [31:0] with_stalled(input logic [31:0] expected);
+    expected[3] = stalled_seen();
+    return expected;
+  endfunction
+
   task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] data;
     reg_read(address, data);
+    if (address == REG_STATUS)
+      expected = with_stalled(expected);
     if (data !== expected)
       fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
   endtask
@@ -814,6 +889,7 @@
       tile_armed = 1'b0;
       bundle_freeze = 1'b0;
       perf_clear_armed = 1'b0;
+      stalled_clear_armed = 1'b0;
     end
     if (axi_cycles > 0)
       axi_rst_n = 1'b0;
@@ -1189,7 +1265,11 @@
     reg_read(REG_ID, id);
     if (id !== ID_VALUE)
       fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
+    if (id[31:16] !== BLOCK_CODE || id[15:8] !== METAL_REVISION || id[7:0] !== LANES)
+      fail($sformatf("ID fields read block code 0x%04h, metal revision 0x%02h and lanes %0d, expected 0x%04h, 0x%02h and %0d",
+                     id[31:16], id[15:8], id[7:0], BLOCK_CODE, METAL_REVISION, LANES));
     $display("FIGURE lanes %0d", id[7:0]);
+    check_status(0, "STALLED from reset");
 
     load_case("workload");
     configure();
@@ -1213,8 +1293,8 @@
       fail($sformatf("PERF_BUNDLES is %0d, the model counts %0d", perf[6], case_bundles));
     u_latency_checker.compare(perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], 1'b1, 1'b0, tile_first_stamp);
     reg_read(REG_STATUS, status);
-    if (status !== STATUS_TILE_DONE)
-      fail($sformatf("STATUS reads 0x%08h after the tile, expected TILE_DONE alone", status));
+    if (status !== with_stalled(STATUS_TILE_DONE))
+      fail($sformatf("STATUS reads 0x%08h after the tile, expected 0x%08h", status, with_stalled(STATUS_TILE_DONE)));
   endtask
 
   task automatic test_spread();
@@ -1255,10 +1335,28 @@
     stream_together(20000);
     step(100);
     reg_read(REG_STATUS, status);
-    if (status !== STATUS_PULSE_ERR)
-      fail($sformatf("STATUS reads 0x%08h after the stream, expected PULSE_ERR alone", status));
+    if (status !== with_stalled(STATUS_PULSE_ERR))
+      fail($sformatf("STATUS reads 0x%08h after the stream, expected 0x%08h", status, with_stalled(STATUS_PULSE_ERR)));
+    if (!stalled_seen())
+      fail("no bundle was held off in the pulse error stream, so the clears of STALLED go untested");
+
+    // each bit clears by its own 1 with byte 0 written, and by nothing else
+    reg_write(REG_STATUS, 32'h0);
+    check_status(STATUS_PULSE_ERR, "after a write of 0");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    check_status(STATUS_PULSE_ERR, "after a write of ones without byte 0");
+    reg_write(REG_CMD, STATUS_STALLED | STATUS_PULSE_ERR);
+    check_status(STATUS_PULSE_ERR, "after a write of STALLED's and PULSE_ERR's bits to CMD");
+    expect_response(12'h00C, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    check_status(STATUS_PULSE_ERR, "after a write of ones to an unmapped address");
     reg_write(REG_STATUS, STATUS_PULSE_ERR);
     check_status(0, "PULSE_ERR after its clear");
+    if (!stalled_seen())
+      fail("STALLED is 0 in the model after the clear of PULSE_ERR");
+    reg_write(REG_STATUS, STATUS_STALLED | STATUS_TILE_DONE, 4'b0001);
+    check_status(0, "STALLED after its clear");
+    if (stalled_seen())
+      fail("STALLED is 1 in the model after its clear");
     finish_tile(case_updates, case_bundles, 1'b0, 1'b0, 1'b0, PIXELS + 400);
   endtask
 
@@ -1363,7 +1461,22 @@
     streams_from_start();
     pulse_run = 1'b1;
     bundle_run = 1'b1;
+
+    // the bundle that the sweep holds off sets STALLED, and a clear while it waits leaves it set
+    waited = 0;
+    while (!(bundle_valid && bundle_ready === 1'b0) && waited < 200) begin
+      step();
+      waited++;
+    end
+    step(2);
+    reg_write(REG_STATUS, STATUS_STALLED);
+    reg_read(REG_STATUS, status);
+    if (status !== with_stalled(STATUS_UNLOADING) || status[3] !== 1'b1 || bundle_ready !== 1'b0)
+      fail($sformatf("STATUS reads 0x%08h with a bundle held off by the sweep after a clear of STALLED, expected 0x%08h (bundle_ready %b)",
+                     status, STATUS_UNLOADING | STATUS_STALLED, bundle_ready));
     wait_tile(2 * PIXELS + 400, "unload_burst");
+    reg_write(REG_STATUS, STATUS_STALLED);
+    check_status(STATUS_TILE_DONE, "TILE_DONE after a clear of STALLED");
     clear_status(STATUS_TILE_DONE);
 
     // a final pulse-parallel bundle, unloaded at once
@@ -1400,8 +1513,9 @@
         fail("bundle_ready is high while the unload waits for an accepted bundle");
     end
     reg_read(REG_STATUS, status);
-    if (status !== STATUS_UNLOADING)
-      fail($sformatf("STATUS reads 0x%08h while the unload waits, expected UNLOADING alone", status));
+    if (status !== with_stalled(STATUS_UNLOADING))
+      fail($sformatf("STATUS reads 0x%08h while the unload waits, expected 0x%08h", status,
+                     with_stalled(STATUS_UNLOADING)));
     beat_limit = beat_total;
     wait_tile(2 * PIXELS + 400, "held record");
     pulse_run = 1'b0;
@@ -1835,6 +1949,7 @@
     logic [31:0] write_at;
     int offset;
     int updates;
+    int stalls;
     logic hit;
     case_name = "live counters";
     u_tile_checker.expect_zero();
@@ -1855,6 +1970,9 @@
     pulse_run = 1'b1;
     wait_streams_done(1000, "own records");
     step(60);
+    reg_write(REG_STATUS, STATUS_STALLED);
+    check_status(0, "STALLED cleared before the stream");
+    stalls = stall_edges;
     bundle_limit = bundle_total;
     bundle_run = 1'b1;
     step(60);
@@ -1888,6 +2006,11 @@
     pulse_run = 1'b0;
     step(60);
 
+    // a bundle taken at every edge and none offered after it
+    check_status(0, "STALLED after bundles taken every cycle");
+    if (stall_edges != stalls)
+      fail($sformatf("%0d bundles were held off in a stream that is admitted every cycle", stall_edges - stalls));
+
     // each bundle is written 38 edges after its accept, one of them at the clear
     hit = 1'b0;
     updates = 0;
@@ -1950,8 +2073,9 @@
     unload_at_once();
     response_hold = 0;
     reg_read(REG_STATUS, status);
-    if (status !== STATUS_UNLOADING)
-      fail($sformatf("STATUS reads 0x%08h after a held-back CMD response, expected UNLOADING alone", status));
+    if (status !== with_stalled(STATUS_UNLOADING))
+      fail($sformatf("STATUS reads 0x%08h after a held-back CMD response, expected 0x%08h", status,
+                     with_stalled(STATUS_UNLOADING)));
     step(200);
     begin
       logic [31:0] command_stamp = unload_stamp;
@@ -1968,8 +2092,8 @@
       wait_tile(PIXELS + 400, "second unload");
     end
     reg_read(REG_STATUS, status);
-    if (status !== STATUS_TILE_DONE)
-      fail($sformatf("STATUS reads 0x%08h after two unloads, expected TILE_DONE alone", status));
+    if (status !== with_stalled(STATUS_TILE_DONE))
+      fail($sformatf("STATUS reads 0x%08h after two unloads, expected 0x%08h", status, with_stalled(STATUS_TILE_DONE)));
   endtask
 
   // one trial: the last beat transfers near the edge where a W1C of TILE_DONE acts
@@ -2034,6 +2158,104 @@
     reg_write(REG_STATUS, STATUS_TILE_DONE);
   endtask
 
+  // own streams for the STALLED trials: a zero record for lane 0, then a bundle that waits for it and
+  // inactive bundles behind it, more than the slot takes before it holds one off
+  localparam int STALL_TRIALS = 12;
+  localparam int STALL_BUNDLES = 8;
+  localparam int STALL_PIXEL = 777;
+
+  task automatic stalled_streams();
+    bundle_total = 0;
+    beat_total = 0;
+    for (int t = 0; t < STALL_TRIALS; t++) begin
+      append_aimed_record(0, t % 2, STALL_PIXEL, 16'd0, 16'd0);
+      append_bundle(lane_bundle(0, operation(STALL_PIXEL, t % 2, 1'b1)));
+      for (int b = 1; b < STALL_BUNDLES; b++)
+        append_bundle('0);
+    end
+    analyse_streams();
+    streams_from_start();
+    bundle_limit = 0;
+    beat_limit = 0;
+    pulse_run = 1'b1;
+    bundle_run = 1'b1;
+  endtask
+
+  // one trial: the last edge that holds a bundle off falls near the edge where a W1C of STALLED acts
+  task automatic stalled_trial(input int trial, input int ready_delay, input int write_delay, output int offset);
+    logic [31:0] status;
+    int waited = 0;
+    beat_limit = record_last_beat[trial];
+    bundle_limit = STALL_BUNDLES * (trial + 1);
+    while (!(beat_next == beat_limit && bundle_valid && bundle_ready === 1'b0) && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (waited >= 400)
+      fail($sformatf("STALLED trial %0d: no bundle is held off while its record waits", trial));
+    step(4);
+    fork
+      begin
+        step(write_delay);
+        reg_write(REG_STATUS, STATUS_STALLED);
+      end
+      begin
+        step(ready_delay);
+        beat_limit = record_last_beat[trial] + 1;
+      end
+    join
+    waited = 0;
+    while (bundle_next < bundle_limit && waited < 400) begin
+      step();
+      waited++;
+    end
+    step(4);
+    offset = int'(last_stall_stamp - stalled_clear_stamp);
+    reg_read(REG_STATUS, status);
+    if (status[3] !== (offset >= 0) || status !== with_stalled(0))
+      fail($sformatf("STALLED reads %b with the last bundle held off %0d edges after the W1C write acted (at PERF_CYCLE %0d)",
+                     status[3], offset, stalled_clear_stamp));
+    note($sformatf("STALLED trial: last bundle held off at %0d edges from the clear, STALLED %b", offset, status[3]));
+  endtask
+
+  task automatic axi_stalled_sweep();
+    int offset;
+    int first;
+    int trial = 0;
+    logic [4:0] seen = '0;
+    int ready_delay;
+    int write_delay;
+    stalled_streams();
+    stalled_trial(trial++, 8, 0, first);
+    if (first < -40 || first > 40) begin
+      fail($sformatf("STALLED sweep: the first trial's last bundle held off lies %0d edges from the clear", first));
+      bundle_run = 1'b0;
+      pulse_run = 1'b0;
+      return;
+    end
+    if (first >= -2 && first <= 2)
+      seen[first + 2] = 1'b1;
+    for (int target = -2; target <= 2; target++) begin
+      for (int attempt = 0; attempt < 2 && !seen[target + 2] && trial < STALL_TRIALS; attempt++) begin
+        ready_delay = 8 + target - first + attempt;
+        write_delay = 0;
+
+        // the write starts at an axi_clk edge, so it moves by whole axi_clk cycles
+        if (ready_delay < 0) begin
+          write_delay = 2 * ((1 - ready_delay) / 2);
+          ready_delay += write_delay;
+        end
+        stalled_trial(trial++, ready_delay, write_delay, offset);
+        if (offset >= -2 && offset <= 2)
+          seen[offset + 2] = 1'b1;
+      end
+    end
+    bundle_run = 1'b0;
+    pulse_run = 1'b0;
+    if (seen !== 5'b11111)
+      fail($sformatf("STALLED sweep reached offsets -2 to 2 as %b", seen));
+  endtask
+
   task automatic test_axi();
     power_up();
     response_delay = 2;
@@ -2045,6 +2267,7 @@
     axi_live_counters();
     axi_unload_once();
     axi_w1c_sweep();
+    axi_stalled_sweep();
   endtask
 
   // a short case from configuration to tile
@@ -2394,6 +2617,7 @@
   // bundle, pulse and AXI master each start in the first cycle after rst_n's release; with
   // unload_first the first access is CMD.UNLOAD, which gives a zero tile during the clear
   task automatic first_cycle_after_core_reset(input logic unload_first);
+    logic [31:0] status;
     string what;
     what = choose(unload_first, "unload in the first AXI cycle after rst_n", "first cycle after rst_n");
     case_name = what;
@@ -2412,6 +2636,12 @@
       clear_status(STATUS_TILE_DONE);
     end else begin
       reg_expect(REG_TILE_PITCH, 32'd16, what);
+
+      // the bundle offered from the release is held off by the clear
+      reg_read(REG_STATUS, status);
+      if (status !== with_stalled(0) || status[3] !== 1'b1 || bundle_ready !== 1'b0)
+        fail($sformatf("%s: STATUS reads 0x%08h during the clear with a bundle offered, expected STALLED alone (bundle_ready %b)",
+                       what, status, bundle_ready));
     end
     expect_lane_streams(unload_first);
     wait_streams_done(2000, what);
@@ -2457,8 +2687,9 @@
     start_unload();
     wait_tile(PIXELS + 400, case_name);
     read_kept(kept_values);
-    if (kept_values[2] !== STATUS_TILE_DONE || kept_values[8] == 0)
-      fail($sformatf("access sweep starts with STATUS 0x%08h and PERF_BUNDLES %0d", kept_values[2], kept_values[8]));
+    if (kept_values[2] !== (STATUS_TILE_DONE | STATUS_STALLED) || !stalled_seen() || kept_values[8] == 0)
+      fail($sformatf("access sweep starts with STATUS 0x%08h and PERF_BUNDLES %0d, expected TILE_DONE and STALLED",
+                     kept_values[2], kept_values[8]));
   endtask
 
   // one reset alone at every clk cycle of a TILE_X0 write or a TILE_Y0 read, from the cycle
