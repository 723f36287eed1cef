diff -ruN a/rtl/zre_reg_bridge.sv b/rtl/zre_reg_bridge.sv
--- a/rtl/zre_reg_bridge.sv
+++ b/rtl/zre_reg_bridge.sv
@@ -172,6 +172,8 @@
   logic        access_done;
   logic [1:0]  access_status;
   logic [31:0] access_rdata;
+  logic [4:0]  fix_rdata;
+  logic        fix_accept;
 
   // The clk side arms only once it has seen request low out of reset, so a request raised
   // before or during a clk reset is never performed. Such a request is still acknowledged,
@@ -214,11 +216,15 @@
     end
   end
 
+  // Metal fix 1 enters the answer registers last: an access to RECORD_MISSES is answered OK
+  // with its bits, and a read of ID gains the fix count.
   always_ff @(posedge clk) begin
     if (access_done) begin
       ack_status <= access_status;
       ack_rdata  <= access_rdata;
     end
+    ack_status[1]  <= (access_done ? access_status[1] : ack_status[1]) && !fix_accept;
+    ack_rdata[4:0] <= (access_done ? access_rdata[4:0] : ack_rdata[4:0]) | fix_rdata;
   end
 
   zre_regs #(
@@ -234,6 +240,8 @@
     .access_done    (access_done),
     .access_status  (access_status),
     .access_rdata   (access_rdata),
+    .fix_rdata      (fix_rdata),
+    .fix_accept     (fix_accept),
     .capture_enable (capture_enable),
     .time_load      (time_load),
     .channel_enable (channel_enable),
diff -ruN a/rtl/zre_regs.sv b/rtl/zre_regs.sv
--- a/rtl/zre_regs.sv
+++ b/rtl/zre_regs.sv
@@ -18,6 +18,8 @@
   output logic        access_done,
   output logic [1:0]  access_status,
   output logic [31:0] access_rdata,
+  output logic [4:0]  fix_rdata,
+  output logic        fix_accept,
 
   output logic        capture_enable,
   output logic [47:9] time_load,
@@ -47,6 +49,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5A52_4511;
+  localparam logic [31:0] FIX_COUNT = 32'h0000_0010;
   localparam logic [31:0] CONFIG   = {24'd0, 4'd2, 4'(TAPS_PER_CYCLE)};
   localparam logic [17:0] STEP_MIN = 18'h10000;
   localparam logic [17:0] STEP_MAX = 18'h20000;
@@ -84,11 +87,22 @@
   assign hit_length    = channel_space && access_address[1:0] == 2'd2;
 
   // RECORD_MISSES, metal fix 1
+  // At 678.1 ps the fix's address terms are registers that sample the access word in every
+  // cycle (specification, Register crossing). The word is held from the request until the
+  // acknowledge, and access_valid comes two clk cycles after the request at the earliest, so
+  // whenever access_valid is high they hold its decode. The fix's terms join the answer at the
+  // answer registers (fix_rdata, fix_accept); the read multiplexer, the write checks and the
+  // map stay as in the fast grade, whose ID has no fix count.
   logic       hit_misses;
+  logic       hit_id_fix;
   logic [3:0] record_misses;
   logic [3:0] misses_clear;
+  logic       fix_read;
 
-  assign hit_misses    = global_space && access_address[2:0] == 3'd6;
+  always_ff @(posedge clk) begin
+    hit_misses <= global_space && access_address[2:0] == 3'd6;
+    hit_id_fix <= global_space && access_address[2:0] == 3'd0;
+  end
 
   // Write checks
   logic writable;
@@ -96,7 +110,7 @@
   logic length_in_range;
   logic coef_allowed;
 
-  assign writable        = hit_ctrl || hit_time_low || hit_time_high || hit_offset || hit_misses
+  assign writable        = hit_ctrl || hit_time_low || hit_time_high || hit_offset
                          || (hit_step && step_in_range) || (hit_length && length_in_range);
   assign step_in_range   = access_wdata[17:0] >= STEP_MIN && access_wdata[17:0] <= STEP_MAX;
   assign length_in_range = access_wdata[11:0] != 12'd0 && access_wdata[11:0] <= LENGTH_MAX;
@@ -114,7 +128,7 @@
   always_comb begin
     register_rdata = '0;
     if (hit_id) begin
-      register_rdata = BLOCK_ID;
+      register_rdata = BLOCK_ID & ~FIX_COUNT;
     end
     if (hit_config) begin
       register_rdata = CONFIG;
@@ -125,9 +139,6 @@
     if (hit_status) begin
       register_rdata[6:0] = {queue_count, 1'b0, busy, time_valid};
     end
-    if (hit_misses) begin
-      register_rdata[3:0] = record_misses;
-    end
     if (hit_time_low) begin
       register_rdata[31:9] = time_load[31:9];
     end
@@ -173,7 +184,7 @@
   logic refused;
 
   assign mapped  = hit_id || hit_config || hit_ctrl || hit_status || hit_time_low || hit_time_high
-                 || hit_offset || hit_step || hit_length || hit_misses;
+                 || hit_offset || hit_step || hit_length;
   // A coefficient access answered here is one that failed its guard.
   assign refused = coef_space || (access_write ? !writable : !mapped);
 
@@ -195,7 +206,11 @@
   end
 
   // The misses run on the free clock, since the channels set them in any cycle.
-  assign misses_clear = {4{register_write && hit_misses}} & access_wdata[3:0];
+  assign misses_clear = {4{access_valid && access_write && hit_misses}} & access_wdata[3:0];
+
+  assign fix_read   = access_valid && !access_write && !coef_done;
+  assign fix_rdata  = {fix_read && hit_id_fix, {4{fix_read && hit_misses}} & record_misses};
+  assign fix_accept = access_valid && hit_misses;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -206,6 +221,10 @@
   end
 
 `ifndef SYNTHESIS
+  decode_held: assert property (@(posedge clk) access_valid |->
+    hit_misses == (global_space && access_address[2:0] == 3'd6)
+    && hit_id_fix == (global_space && access_address[2:0] == 3'd0));
+
   // Ports show a clearing write only across the clock crossing, so the bench cannot meet a set
   // in the same cycle on purpose. This checks every set that it does meet.
   set_wins: assert property (@(posedge clk) disable iff (rst)
