diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -23,8 +23,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.8138,
-      "target_ns": 0.8138
+      "period_ns": 0.6781,
+      "target_ns": 0.6781
     },
     {
       "port": "ring_clk",
@@ -82,7 +82,7 @@
   "flow": {
     "config": "flow/setup.tcl",
     "sdc": [
-      "constraints/lewisia_zre.func.sdc"
+      "constraints/lewisia_zre_fast.func.sdc"
     ]
   },
   "goal": {
diff -ruN a/rtl/lewisia_zre.sv b/rtl/lewisia_zre.sv
--- a/rtl/lewisia_zre.sv
+++ b/rtl/lewisia_zre.sv
@@ -84,12 +84,12 @@
   logic [BLOCKS-1:0]             hold_mask1;
 
   // History to channels
-  logic                          rd_req_0;
+  logic [BANKS-1:0]              rd_bank_0;
   logic [WORD_ADDR_BITS-1:0]     rd_addr_0;
   logic                          rd_grant_0;
   logic                          rd_valid_0;
   logic [WORD_BITS-1:0]          rd_data_0;
-  logic                          rd_req_1;
+  logic [BANKS-1:0]              rd_bank_1;
   logic [WORD_ADDR_BITS-1:0]     rd_addr_1;
   logic                          rd_grant_1;
   logic                          rd_valid_1;
@@ -157,12 +157,12 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_bank_0  (rd_bank_0),
     .rd_addr_0  (rd_addr_0),
     .rd_grant_0 (rd_grant_0),
     .rd_valid_0 (rd_valid_0),
     .rd_data_0  (rd_data_0),
-    .rd_req_1   (rd_req_1),
+    .rd_bank_1  (rd_bank_1),
     .rd_addr_1  (rd_addr_1),
     .rd_grant_1 (rd_grant_1),
     .rd_valid_1 (rd_valid_1),
@@ -207,7 +207,7 @@
     .committed_time (committed_time),
     .time_event     (time_event),
     .hold_mask      (hold_mask0),
-    .rd_req         (rd_req_0),
+    .rd_bank        (rd_bank_0),
     .rd_addr        (rd_addr_0),
     .rd_grant       (rd_grant_0),
     .rd_valid       (rd_valid_0),
@@ -249,7 +249,7 @@
     .committed_time (committed_time),
     .time_event     (time_event),
     .hold_mask      (hold_mask1),
-    .rd_req         (rd_req_1),
+    .rd_bank        (rd_bank_1),
     .rd_addr        (rd_addr_1),
     .rd_grant       (rd_grant_1),
     .rd_valid       (rd_valid_1),
diff -ruN a/rtl/zre_bank.sv b/rtl/zre_bank.sv
--- a/rtl/zre_bank.sv
+++ b/rtl/zre_bank.sv
@@ -18,9 +18,9 @@
   input  logic [WORD_ADDR_BITS-1:0] wr_addr,
   input  logic [WORD_BITS-1:0]      wr_data,
 
-  input  logic                      rd_req_0,
+  input  logic                      rd_hit_0,
   input  logic [WORD_ADDR_BITS-1:0] rd_addr_0,
-  input  logic                      rd_req_1,
+  input  logic                      rd_hit_1,
   input  logic [WORD_ADDR_BITS-1:0] rd_addr_1,
 
   output logic [1:0]                grant,
@@ -42,11 +42,12 @@
   logic       write_hit;
   logic [1:0] read_hit;
 
-  // A reader granted in this cycle still shows the request that is being taken, so it
-  // must not be granted again before its next request arrives.
+  // Each reader decodes its request's bank into a register of its own, so a read request
+  // reaches the grant through one gate. A reader granted in this cycle still shows the
+  // request that is being taken, so it must not be granted again before its next request.
   assign write_hit   = wr_valid & (wr_addr[BANK_BITS-1:0] == BANK_INDEX);
-  assign read_hit[0] = rd_req_0 & (rd_addr_0[BANK_BITS-1:0] == BANK_INDEX) & ~grant[0];
-  assign read_hit[1] = rd_req_1 & (rd_addr_1[BANK_BITS-1:0] == BANK_INDEX) & ~grant[1];
+  assign read_hit[0] = rd_hit_0 & ~grant[0];
+  assign read_hit[1] = rd_hit_1 & ~grant[1];
 
   // arbiter
   logic       favored;
diff -ruN a/rtl/zre_channel.sv b/rtl/zre_channel.sv
--- a/rtl/zre_channel.sv
+++ b/rtl/zre_channel.sv
@@ -34,7 +34,7 @@
   input  logic                        time_event,
   output logic [BLOCKS-1:0]           hold_mask,
 
-  output logic                        rd_req,
+  output logic [BANKS-1:0]            rd_bank,
   output logic [WORD_ADDR_BITS-1:0]   rd_addr,
   input  logic                        rd_grant,
   input  logic                        rd_valid,
@@ -290,6 +290,7 @@
   end
 
   // read requests
+  logic       rd_req;
   logic       read_active;
   logic [2:0] read_tag;
   logic [6:0] read_word;
@@ -323,15 +324,19 @@
   assign transfer = rd_req & rd_grant;
   assign issue    = read_active & (~rd_req | rd_grant) & (read_left != '0) & (reserved < 3'(WORD_SLOTS));
 
+  // rd_bank is the request decoded by bank, one bit each, for the banks' grant
   always_ff @(posedge clk) begin
     if (rst_local) begin
       rd_req  <= 1'b0;
+      rd_bank <= '0;
       rd_addr <= '0;
     end else if (issue) begin
       rd_req  <= 1'b1;
+      rd_bank <= BANKS'(1) << read_word[$clog2(BANKS)-1:0];
       rd_addr <= {read_block, read_word};
     end else if (transfer) begin
-      rd_req <= 1'b0;
+      rd_req  <= 1'b0;
+      rd_bank <= '0;
     end
   end
 
diff -ruN a/rtl/zre_history.sv b/rtl/zre_history.sv
--- a/rtl/zre_history.sv
+++ b/rtl/zre_history.sv
@@ -16,13 +16,13 @@
   input  logic [WORD_ADDR_BITS-1:0] wr_addr,
   input  logic [WORD_BITS-1:0]      wr_data,
 
-  input  logic                      rd_req_0,
+  input  logic [BANKS-1:0]          rd_bank_0,
   input  logic [WORD_ADDR_BITS-1:0] rd_addr_0,
   output logic                      rd_grant_0,
   output logic                      rd_valid_0,
   output logic [WORD_BITS-1:0]      rd_data_0,
 
-  input  logic                      rd_req_1,
+  input  logic [BANKS-1:0]          rd_bank_1,
   input  logic [WORD_ADDR_BITS-1:0] rd_addr_1,
   output logic                      rd_grant_1,
   output logic                      rd_valid_1,
@@ -55,9 +55,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[0]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[0]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[0]),
     .read_owner (bank_owner[0]),
@@ -71,9 +71,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[1]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[1]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[1]),
     .read_owner (bank_owner[1]),
@@ -87,9 +87,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[2]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[2]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[2]),
     .read_owner (bank_owner[2]),
@@ -103,9 +103,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[3]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[3]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[3]),
     .read_owner (bank_owner[3]),
@@ -119,9 +119,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[4]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[4]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[4]),
     .read_owner (bank_owner[4]),
@@ -135,9 +135,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[5]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[5]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[5]),
     .read_owner (bank_owner[5]),
@@ -151,9 +151,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[6]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[6]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[6]),
     .read_owner (bank_owner[6]),
@@ -167,9 +167,9 @@
     .wr_valid   (wr_valid),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data),
-    .rd_req_0   (rd_req_0),
+    .rd_hit_0   (rd_bank_0[7]),
     .rd_addr_0  (rd_addr_0),
-    .rd_req_1   (rd_req_1),
+    .rd_hit_1   (rd_bank_1[7]),
     .rd_addr_1  (rd_addr_1),
     .grant      (bank_grant[7]),
     .read_owner (bank_owner[7]),
diff -ruN a/rtl/zre_resampler.sv b/rtl/zre_resampler.sv
--- a/rtl/zre_resampler.sv
+++ b/rtl/zre_resampler.sv
@@ -2,9 +2,11 @@
 // channel, with every tap interpolated between the C and D rows of that phase. The phase
 // accumulator addresses both coefficient macros straight from its register, and the row stays on
 // the macro outputs while TAPS_PER_CYCLE taps a cycle are picked from it and from the window, then
-// interpolated, multiplied and summed in a pipeline that never stalls. An output only starts when
-// the small output buffer has room for it and for every output still in flight, so an out_ready
-// stall fills the buffer and then holds the sequencer.
+// interpolated, multiplied and summed in a pipeline that never stalls. Both products are taken in
+// two halves over two cycles and the taps' halves are summed ahead of the accumulator, so that no
+// stage holds more than one multiplier half or one adder. An output only starts when the small
+// output buffer has room for it and for every output still in flight, so an out_ready stall fills
+// the buffer and then holds the sequencer.
 module zre_resampler
   import zre_pkg::*;
 #(
@@ -45,10 +47,11 @@
   localparam int GROUP_BITS = $clog2(GROUPS);
   localparam int ROW_BITS   = TAPS * 16;
 
-  // An output holds its buffer credit for GROUPS + 6 cycles, from its first tap to its transfer.
-  // At four taps a cycle three outputs overlap, and we round that up to four entries for plain
-  // pointers. Two are enough at one or two taps a cycle.
-  localparam int OUT_DEPTH    = (TAPS_PER_CYCLE == 4) ? 4 : 2;
+  // An output holds its buffer credit for GROUPS + 8 cycles, from its first tap to its transfer,
+  // and the next output asks for credit while the one that many cycles older still holds it. At
+  // two taps a cycle that is three entries, rounded up to four for plain pointers.
+  localparam int CREDIT_CYCLES = GROUPS + 8;
+  localparam int OUT_DEPTH    = 2 ** $clog2(CREDIT_CYCLES / GROUPS + 1);
   localparam int POINTER_BITS = $clog2(OUT_DEPTH);
 
   localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
@@ -283,7 +286,33 @@
     end
   end
 
-  // interpolation product
+  // interpolation product, low and high five weight bits apart
+  logic                   half_valid;
+  logic                   half_first;
+  logic                   half_last;
+  logic                   half_end;
+  logic signed [15:0]     half_base     [TAPS_PER_CYCLE];
+  logic signed [20:0]     half_low      [TAPS_PER_CYCLE];
+  logic signed [20:0]     half_high     [TAPS_PER_CYCLE];
+  logic [SAMPLE_BITS-1:0] half_sample   [TAPS_PER_CYCLE];
+
+  always_ff @(posedge datapath_clk) begin
+    if (rst_q) begin
+      half_valid <= 1'b0;
+    end else begin
+      half_valid <= select_valid;
+    end
+    half_first <= select_first;
+    half_last  <= select_last;
+    half_end   <= select_end;
+    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
+      half_base[t]   <= select_base[t];
+      half_low[t]    <= $signed({1'b0, select_weight[4:0]}) * select_diff[t];
+      half_high[t]   <= $signed({1'b0, select_weight[9:5]}) * select_diff[t];
+      half_sample[t] <= select_sample[t];
+    end
+  end
+
   logic                   scale_valid;
   logic                   scale_first;
   logic                   scale_last;
@@ -295,7 +324,7 @@
 
   always_comb begin
     for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      scale_product[t] = $signed({1'b0, select_weight}) * select_diff[t];
+      scale_product[t] = (26'(half_high[t]) <<< 5) + 26'(half_low[t]);
     end
   end
 
@@ -303,15 +332,15 @@
     if (rst_q) begin
       scale_valid <= 1'b0;
     end else begin
-      scale_valid <= select_valid;
+      scale_valid <= half_valid;
     end
-    scale_first <= select_first;
-    scale_last  <= select_last;
-    scale_end   <= select_end;
+    scale_first <= half_first;
+    scale_last  <= half_last;
+    scale_end   <= half_end;
     for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      scale_base[t]   <= select_base[t];
+      scale_base[t]   <= half_base[t];
       scale_delta[t]  <= scale_product[t][25:10];
-      scale_sample[t] <= select_sample[t];
+      scale_sample[t] <= half_sample[t];
     end
   end
 
@@ -338,27 +367,58 @@
     end
   end
 
-  // sample products, I at index 0 and Q at 1
+  // sample products, I at index 0 and Q at 1, by the sample's signed high and unsigned low byte
+  logic               part_valid;
+  logic               part_first;
+  logic               part_last;
+  logic               part_end;
+  logic signed [24:0] part_high [TAPS_PER_CYCLE][2];
+  logic signed [25:0] part_low  [TAPS_PER_CYCLE][2];
+
+  always_ff @(posedge datapath_clk) begin
+    if (rst_q) begin
+      part_valid <= 1'b0;
+    end else begin
+      part_valid <= tap_valid;
+    end
+    part_first <= tap_first;
+    part_last  <= tap_last;
+    part_end   <= tap_end;
+    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
+      for (int c = 0; c < 2; c++) begin
+        part_high[t][c] <= tap_coef[t] * $signed(tap_sample[t][16*c+8 +: 8]);
+        part_low[t][c]  <= tap_coef[t] * $signed({1'b0, tap_sample[t][16*c +: 8]});
+      end
+    end
+  end
+
+  // the taps' products summed
   logic               product_valid;
   logic               product_first;
   logic               product_last;
   logic               product_end;
-  logic signed [32:0] product [TAPS_PER_CYCLE][2];
+  logic signed [36:0] product     [2];
+  logic signed [36:0] product_sum [2];
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      product_sum[c] = '0;
+      for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
+        product_sum[c] = product_sum[c] + (37'(part_high[t][c]) <<< 8) + 37'(part_low[t][c]);
+      end
+    end
+  end
 
   always_ff @(posedge datapath_clk) begin
     if (rst_q) begin
       product_valid <= 1'b0;
     end else begin
-      product_valid <= tap_valid;
-    end
-    product_first <= tap_first;
-    product_last  <= tap_last;
-    product_end   <= tap_end;
-    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      for (int c = 0; c < 2; c++) begin
-        product[t][c] <= tap_coef[t] * $signed(tap_sample[t][16*c +: 16]);
-      end
+      product_valid <= part_valid;
     end
+    product_first <= part_first;
+    product_last  <= part_last;
+    product_end   <= part_end;
+    product       <= product_sum;
   end
 
   // accumulate
@@ -371,10 +431,7 @@
 
   always_comb begin
     for (int c = 0; c < 2; c++) begin
-      acc_sum[c] = product_first ? 37'sd16384 : acc[c];
-      for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-        acc_sum[c] = acc_sum[c] + 37'(product[t][c]);
-      end
+      acc_sum[c] = (product_first ? 37'sd16384 : acc[c]) + product[c];
     end
   end
 
diff -ruN a/rtl/zre_trigger.sv b/rtl/zre_trigger.sv
--- a/rtl/zre_trigger.sv
+++ b/rtl/zre_trigger.sv
@@ -104,19 +104,26 @@
   assign event_stale    = slot_stale[read_pointer] | time_event;
 
   // occupancy and ready
+  // trig_valid arrives late in the cycle, so both outcomes are made from registers and the
+  // port only picks one.
   logic [2:0] total;
-  logic [2:0] total_next;
+  logic [2:0] kept;
+  logic [2:0] kept_accept;
 
-  assign total      = fifo_count + 3'(input_valid);
-  assign total_next = total + 3'(accept) - 3'(dispatch);
+  assign total       = fifo_count + 3'(input_valid);
+  assign kept        = total - 3'(dispatch);
+  assign kept_accept = kept + 3'(trig_ready);
 
   always_ff @(posedge clk) begin
     if (rst_local) begin
       trig_ready  <= 1'b0;
       queue_count <= '0;
+    end else if (trig_valid) begin
+      trig_ready  <= kept_accept < 3'(SLOTS);
+      queue_count <= kept_accept;
     end else begin
-      trig_ready  <= total_next < 3'(SLOTS);
-      queue_count <= total_next;
+      trig_ready  <= kept < 3'(SLOTS);
+      queue_count <= kept;
     end
   end
 
