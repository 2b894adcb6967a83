--- a/rtl/sau_axi_regs.sv
+++ b/rtl/sau_axi_regs.sv
@@ -29,13 +29,15 @@
   input  logic               ev_tile_done,
   input  logic               ev_pulse_err,
   input  logic               ev_accept,
+  input  logic               ev_stall,
   input  logic [BANKS-1:0]   ev_dispatch,
   input  logic [BANKS*4-1:0] ev_dispatch_count
 );
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam logic [31:0] BLOCK_ID = 32'hB15A_0000 + 32'(LANES);
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [31:0] BLOCK_ID = {16'hB15A, METAL_REVISION, 8'(LANES)};
   localparam int DISPATCH_DELAY = 4;
 
   // register words, address bits 11:2
@@ -77,6 +79,7 @@
   logic        request_perf_clear;
   logic        request_clear_done;
   logic        request_clear_error;
+  logic        request_clear_stalled;
   logic [23:0] write_data;
   logic [9:0]  write_word;
   logic [9:0]  read_word;
@@ -106,6 +109,7 @@
       request_perf_clear <= 1'b0;
       request_clear_done <= 1'b0;
       request_clear_error <= 1'b0;
+      request_clear_stalled <= 1'b0;
     end else begin
       phase <= ~phase;
 
@@ -126,6 +130,7 @@
         request_perf_clear <= (write_word == WORD_CMD) & s_axi_wstrb[0] & s_axi_wdata[1];
         request_clear_done <= (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[1];
         request_clear_error <= (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[2];
+        request_clear_stalled <= (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[3];
       end
 
       // the clk domain acts at this edge
@@ -139,6 +144,7 @@
         request_perf_clear <= 1'b0;
         request_clear_done <= 1'b0;
         request_clear_error <= 1'b0;
+        request_clear_stalled <= 1'b0;
       end
 
       if (s_axi_bvalid && s_axi_bready) begin
@@ -246,14 +252,17 @@
   // status, an event beats a clear
   logic tile_done;
   logic pulse_error;
+  logic stalled;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tile_done <= 1'b0;
       pulse_error <= 1'b0;
+      stalled <= 1'b0;
     end else begin
       tile_done <= ev_tile_done | (tile_done & ~(axi_edge & request_clear_done));
       pulse_error <= ev_pulse_err | (pulse_error & ~(axi_edge & request_clear_error));
+      stalled <= ev_stall | (stalled & ~(axi_edge & request_clear_stalled));
     end
   end
 
@@ -384,7 +393,7 @@
   always_comb begin
     case (read_word)
       WORD_ID: read_value = BLOCK_ID;
-      WORD_STATUS: read_value = {29'd0, pulse_error, tile_done, st_unloading};
+      WORD_STATUS: read_value = {28'd0, stalled, pulse_error, tile_done, st_unloading};
       WORD_TILE_X0: read_value = 32'(signed'(cfg_tile_x0));
       WORD_TILE_Y0: read_value = 32'(signed'(cfg_tile_y0));
       WORD_TILE_PITCH: read_value = 32'(cfg_tile_pitch);
--- a/rtl/birch_sau.sv
+++ b/rtl/birch_sau.sv
@@ -103,6 +103,7 @@
     .ev_tile_done(ev_tile_done),
     .ev_pulse_err(ev_pulse_err),
     .ev_accept(ev_accept),
+    .ev_stall(bundle_valid & ~bundle_ready),
     .ev_dispatch(ev_dispatch),
     .ev_dispatch_count(ev_dispatch_count)
   );
