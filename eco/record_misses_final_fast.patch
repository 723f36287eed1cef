diff -ruN a/rtl/zre_reg_bridge.sv b/rtl/zre_reg_bridge.sv
--- a/rtl/zre_reg_bridge.sv
+++ b/rtl/zre_reg_bridge.sv
@@ -181,6 +181,8 @@
   logic        access_done;
   logic [1:0]  access_status;
   logic [31:0] access_rdata;
+  logic [4:0]  fix_rdata;
+  logic        fix_accept;
 
   // The register file decodes the access in the cycle its request is seen, and performs it
   // from the decoded registers in the next, so that its read multiplexer is a clk path. The ring
@@ -234,11 +236,15 @@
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
@@ -255,6 +261,8 @@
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
@@ -20,6 +20,8 @@
   output logic        access_done,
   output logic [1:0]  access_status,
   output logic [31:0] access_rdata,
+  output logic [4:0]  fix_rdata,
+  output logic        fix_accept,
 
   output logic        capture_enable,
   output logic [47:9] time_load,
@@ -57,6 +59,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5A52_4512;
+  localparam logic [31:0] FIX_COUNT = 32'h0000_0010;
   localparam logic [31:0] CONFIG   = {24'd0, 4'd2, 4'(TAPS_PER_CYCLE)};
   localparam logic [17:0] STEP_MIN = 18'h10000;
   localparam logic [17:0] STEP_MAX = 18'h20000;
@@ -122,11 +125,20 @@
           hit_step, hit_length, hit_term_a, hit_term_b, hit_term_offset_i, hit_term_offset_q} = decode;
 
   // RECORD_MISSES, metal fix 1
+  // At 678.1 ps the hit of RECORD_MISSES is one more decode register beside the sixteen. It
+  // samples the access word in every cycle (specification, Register crossing): the word is held
+  // from the request until the acknowledge, so in the access cycle it holds the same decode as
+  // the sixteen, which were loaded in the cycle before. The fix's terms join the answer at the
+  // answer registers (fix_rdata, fix_accept); the read multiplexer, the write checks and the map
+  // stay as in the fast grade, whose ID has no fix count.
   logic       hit_misses;
   logic [3:0] record_misses;
   logic [3:0] misses_clear;
+  logic       fix_read;
 
-  assign hit_misses    = global_space && access_address[2:0] == 3'd6;
+  always_ff @(posedge clk) begin
+    hit_misses <= global_space && access_address[2:0] == 3'd6;
+  end
 
   // Write checks
   logic writable;
@@ -134,7 +146,7 @@
   logic length_in_range;
   logic coef_allowed;
 
-  assign writable        = hit_ctrl || hit_time_low || hit_time_high || hit_offset || hit_misses
+  assign writable        = hit_ctrl || hit_time_low || hit_time_high || hit_offset
                          || (hit_step && step_in_range) || (hit_length && length_in_range)
                          || correction_space;
   assign step_in_range   = access_wdata[17:0] >= STEP_MIN && access_wdata[17:0] <= STEP_MAX;
@@ -153,7 +165,7 @@
   always_comb begin
     register_rdata = '0;
     if (hit_id) begin
-      register_rdata = BLOCK_ID;
+      register_rdata = BLOCK_ID & ~FIX_COUNT;
     end
     if (hit_config) begin
       register_rdata = CONFIG;
@@ -164,9 +176,6 @@
     if (hit_status) begin
       register_rdata[6:0] = {queue_count, 1'b0, busy, time_valid};
     end
-    if (hit_misses) begin
-      register_rdata[3:0] = record_misses;
-    end
     if (hit_time_low) begin
       register_rdata[31:9] = time_load[31:9];
     end
@@ -224,7 +233,7 @@
   logic refused;
 
   assign mapped  = hit_id || hit_config || hit_ctrl || hit_status || hit_time_low || hit_time_high
-                 || hit_offset || hit_step || hit_length || hit_misses || correction_space;
+                 || hit_offset || hit_step || hit_length || correction_space;
   // A coefficient access answered here is one that failed its guard.
   assign refused = coef_space || (access_write ? !writable : !mapped);
 
@@ -246,7 +255,11 @@
   end
 
   // The misses run on the free clock, since the channels set them in any cycle.
-  assign misses_clear = {4{register_write && hit_misses}} & access_wdata[3:0];
+  assign misses_clear = {4{access_valid && access_write && hit_misses}} & access_wdata[3:0];
+
+  assign fix_read   = access_valid && !access_write && !coef_done;
+  assign fix_rdata  = {fix_read && hit_id, {4{fix_read && hit_misses}} & record_misses};
+  assign fix_accept = access_valid && hit_misses;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -257,6 +270,9 @@
   end
 
 `ifndef SYNTHESIS
+  decode_held: assert property (@(posedge clk) access_valid |->
+    hit_misses == (global_space && access_address[2:0] == 3'd6));
+
   // Ports show a clearing write only across the clock crossing, so the bench cannot meet a set
   // in the same cycle on purpose. This checks every set that it does meet.
   set_wins: assert property (@(posedge clk) disable iff (rst)
