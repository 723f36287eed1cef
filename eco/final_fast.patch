diff -ruN a/rtl/zre_correction.sv b/rtl/zre_correction.sv
--- a/rtl/zre_correction.sv
+++ b/rtl/zre_correction.sv
@@ -1,7 +1,9 @@
 // IQ gain, phase and offset correction of one channel's data beats, with the terms that the
 // channel copied for the record. The new Q is a*I + b*Q in Q2.14, rounded half up and saturated,
-// and then I and the new Q each lose their offset with saturation. The five stages run on one
-// clock gate and stall together while the output beat waits, so a beat is never lost or repeated.
+// and then I and the new Q each lose their offset with saturation. Beats come one every 8 cycles
+// on average, so one 16 x 9 multiplier takes the two products a byte at a time and the sum
+// builds up in one accumulator. A beat takes 7 cycles, and beats that come closer together
+// after a stall wait in the resampler's output buffer.
 module zre_correction (
   input  logic        clk,
   input  logic        rst,
@@ -31,65 +33,6 @@
     rst_local <= rst;
   end
 
-  // pipeline control
-  logic       advance;
-  logic [4:0] stage_valid;
-  logic       pipeline_clk;
-
-  assign advance   = ~stage_valid[4] | out_ready;
-  assign in_ready  = advance;
-  assign out_valid = stage_valid[4];
-
-  zre_clock_gate u_clock_gate (
-    .clk         (clk),
-    .enable      (rst_local | (advance & (in_valid | (|stage_valid)))),
-    .test_enable (scan_en),
-    .gated_clk   (pipeline_clk)
-  );
-
-  always_ff @(posedge pipeline_clk) begin
-    if (rst_local) begin
-      stage_valid <= '0;
-    end else begin
-      stage_valid <= {stage_valid[3:0], in_valid};
-    end
-  end
-
-  // stage 1, input register
-  logic signed [15:0] sample_i;
-  logic signed [15:0] sample_q;
-  logic               sample_last;
-
-  always_ff @(posedge pipeline_clk) begin
-    sample_i    <= in_data[15:0];
-    sample_q    <= in_data[31:16];
-    sample_last <= in_last;
-  end
-
-  // stage 2, products
-  logic signed [31:0] product_i;
-  logic signed [31:0] product_q;
-  logic signed [15:0] product_sample_i;
-  logic               product_last;
-
-  always_ff @(posedge pipeline_clk) begin
-    product_i        <= $signed(term_a) * sample_i;
-    product_q        <= $signed(term_b) * sample_q;
-    product_sample_i <= sample_i;
-    product_last     <= sample_last;
-  end
-
-  // stage 3, rounded sum
-  logic signed [18:0] gained_q;
-  logic signed [15:0] gained_sample_i;
-  logic               gained_last;
-
-  always_ff @(posedge pipeline_clk) begin
-    gained_q        <= 19'((33'(product_i) + 33'(product_q) + ROUND_HALF) >>> 14);
-    gained_sample_i <= product_sample_i;
-    gained_last     <= product_last;
-  end
-
   // saturation helpers
   function automatic logic [15:0] saturate_gain(input logic [18:0] value);
     if (value[18:15] == '0 || value[18:15] == '1) begin
@@ -107,21 +50,88 @@
     return difference[16] ? 16'h8000 : 16'h7fff;
   endfunction
 
-  // stage 4, Q saturated, I offset
-  logic [15:0] limited_q;
-  logic [15:0] corrected_i;
-  logic        limited_last;
-
-  always_ff @(posedge pipeline_clk) begin
-    limited_q    <= saturate_gain(gained_q);
-    corrected_i  <= subtract(gained_sample_i, term_offset_i);
-    limited_last <= gained_last;
+  // Sequence
+  // The step counts the beat through its four products (1 to 4) and the last accumulation (5),
+  // and the result is offered in step 6 straight from the accumulator. A new beat is taken only
+  // when the unit is idle, so no handshake reaches back into the data registers.
+  logic [2:0] step;
+  logic       accept;
+  logic       unit_clk;
+
+  assign in_ready  = step == 3'd0;
+  assign accept    = in_valid && in_ready;
+  assign out_valid = step == 3'd6;
+
+  zre_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (rst_local | accept | (step != 3'd0)),
+    .test_enable (scan_en),
+    .gated_clk   (unit_clk)
+  );
+
+  always_ff @(posedge unit_clk) begin
+    if (rst_local) begin
+      step <= '0;
+    end else if (accept) begin
+      step <= 3'd1;
+    end else if (out_valid && out_ready) begin
+      step <= 3'd0;
+    end else if (step != 3'd0 && step != 3'd6) begin
+      step <= step + 3'd1;
+    end
   end
 
-  // stage 5, Q offset, output register
-  always_ff @(posedge pipeline_clk) begin
-    out_data <= {subtract(limited_q, term_offset_q), corrected_i};
-    out_last <= limited_last;
+  // Operands
+  // The beat's four bytes leave a shift register, low byte of I first, so the multiplier's
+  // operands come straight from registers. A low byte is unsigned and gets a zero sign bit.
+  logic [31:0] operand_bytes;
+  logic        operand_high;
+  logic        operand_b;
+  logic [15:0] sample_i;
+  logic        sample_last;
+
+  always_ff @(posedge unit_clk) begin
+    if (accept) begin
+      operand_bytes <= in_data;
+      operand_high  <= 1'b0;
+      operand_b     <= 1'b0;
+      sample_i      <= in_data[15:0];
+      sample_last   <= in_last;
+    end else if (step != 3'd0) begin
+      operand_bytes <= operand_bytes >> 8;
+      operand_high  <= !operand_high;
+      operand_b     <= step >= 3'd2;
+    end
   end
 
+  // Shared multiplier
+  logic signed [15:0] factor;
+  logic signed [8:0]  part;
+  logic signed [24:0] product;
+  logic               product_high;
+
+  assign factor = operand_b ? term_b : term_a;
+  assign part   = {operand_high & operand_bytes[7], operand_bytes[7:0]};
+
+  always_ff @(posedge unit_clk) begin
+    product      <= factor * part;
+    product_high <= operand_high;
+  end
+
+  // Accumulator, started at the rounding constant
+  logic signed [32:0] sum;
+
+  always_ff @(posedge unit_clk) begin
+    if (accept) begin
+      sum <= ROUND_HALF;
+    end else if (step >= 3'd2 && step <= 3'd5) begin
+      sum <= sum + (product_high ? {{8{product[24]}}, product} <<< 8 : 33'(product));
+    end
+  end
+
+  // Result
+  assign out_data = {subtract(saturate_gain(sum[32:14]), term_offset_q),
+                     subtract(sample_i, term_offset_i)};
+  assign out_last = sample_last;
+
 endmodule
diff -ruN a/rtl/zre_reg_bridge.sv b/rtl/zre_reg_bridge.sv
--- a/rtl/zre_reg_bridge.sv
+++ b/rtl/zre_reg_bridge.sv
@@ -199,6 +199,7 @@
 
   typedef enum logic [1:0] {
     CLK_IDLE,
+    CLK_LOAD,
     CLK_ACCESS,
     CLK_ACK
   } clk_state_t;
@@ -209,10 +210,13 @@
   logic [1:0]  access_status;
   logic [31:0] access_rdata;
 
+  // The register file decodes the access in the cycle its request is seen, and performs it
+  // from the decoded registers in the next, so that its read multiplexer is a clk path. The ring
+  // waits eight ring_clk cycles for the answer, which leaves the cycle.
   // The clk side arms only once it has seen request low out of reset, so a request raised
   // before or during a clk reset is never performed. Such a request is still acknowledged,
   // without an access, so that the ring side can finish its handshake.
-  assign access_valid = clk_state == CLK_IDLE && request_clk && armed && !clk_reset;
+  assign access_valid = clk_state == CLK_LOAD && !clk_reset;
 
   always_ff @(posedge clk) begin
     if (clk_reset) begin
@@ -226,14 +230,22 @@
       case (clk_state)
         CLK_IDLE: begin
           if (request_clk) begin
-            if (!armed || access_done) begin
+            if (!armed) begin
               clk_state <= CLK_ACK;
               ack       <= 1'b1;
             end else begin
-              clk_state <= CLK_ACCESS;
+              clk_state <= CLK_LOAD;
             end
           end
         end
+        CLK_LOAD: begin
+          if (access_done) begin
+            clk_state <= CLK_ACK;
+            ack       <= 1'b1;
+          end else begin
+            clk_state <= CLK_ACCESS;
+          end
+        end
         CLK_ACCESS: begin
           if (access_done) begin
             clk_state <= CLK_ACK;
@@ -263,6 +275,7 @@
     .clk            (clk),
     .rst            (clk_reset),
     .scan_en        (scan_en),
+    .access_load    (clk_state == CLK_IDLE),
     .access_valid   (access_valid),
     .access_write   (request_write),
     .access_address (request_address),
diff -ruN a/rtl/zre_regs.sv b/rtl/zre_regs.sv
--- a/rtl/zre_regs.sv
+++ b/rtl/zre_regs.sv
@@ -1,7 +1,8 @@
-// Register file on clk. An access arrives from the crossing as a one-cycle strobe and is
-// answered in the same cycle, except a coefficient access, which goes out on the channel's
-// coefficient port and is answered when that channel returns coef_done. The register flops sit
-// behind one clock gate that opens only for an access or during reset.
+// Register file on clk. An access is decoded in the cycle that the crossing sees its request,
+// arrives as a one-cycle strobe in the next and is answered there, except a coefficient access,
+// which goes out on the channel's coefficient port and is answered when that channel returns
+// coef_done. The register flops sit behind one clock gate that opens only for an access or
+// during reset.
 module zre_regs
   import zre_pkg::*;
 #(
@@ -11,6 +12,7 @@
   input  logic        rst,
   input  logic        scan_en,
 
+  input  logic        access_load,
   input  logic        access_valid,
   input  logic        access_write,
   input  logic [15:0] access_address,
@@ -62,18 +64,48 @@
   localparam logic [15:0] GAIN_UNITY = 16'h4000;
 
   // Address decode
+  // The access word is decoded in the cycle that the request is seen (access_load) and the hits
+  // are held in registers, so that the read multiplexer and the write enables start from clk
+  // registers. The word itself stays in the ring side's registers until the clk side has let
+  // go of the request, also across a ring reset, so the access is performed from the hits and
+  // the data of one word.
   logic global_space;
   logic channel_space;
+  logic [16:0] decode_next;
+  logic [16:0] decode;
+
+  assign global_space  = access_address[15:3] == 13'd0;
+  assign channel_space = access_address[15:3] == 13'd2;
+
+  assign decode_next = {
+    access_address[15:3] == 13'd5,
+    access_address[15:11] == 5'b00010,
+    access_address[15:11] == 5'b00010 ? access_address[10] : access_address[2],
+    global_space && access_address[2:0] == 3'd0,
+    global_space && access_address[2:0] == 3'd1,
+    global_space && access_address[2:0] == 3'd2,
+    global_space && access_address[2:0] == 3'd3,
+    global_space && access_address[2:0] == 3'd4,
+    global_space && access_address[2:0] == 3'd5,
+    channel_space && access_address[1:0] == 2'd0,
+    channel_space && access_address[1:0] == 2'd1,
+    channel_space && access_address[1:0] == 2'd2,
+    access_address[15:3] == 13'd5 && access_address[1:0] == 2'd0,
+    access_address[15:3] == 13'd5 && access_address[1:0] == 2'd1,
+    access_address[15:3] == 13'd5 && access_address[1:0] == 2'd2,
+    access_address[15:3] == 13'd5 && access_address[1:0] == 2'd3,
+    global_space && access_address[2:0] == 3'd6
+  };
+
+  always_ff @(posedge clk) begin
+    if (access_load) begin
+      decode <= decode_next;
+    end
+  end
+
   logic correction_space;
   logic coef_space;
   logic channel;
-
-  assign global_space     = access_address[15:3] == 13'd0;
-  assign channel_space    = access_address[15:3] == 13'd2;
-  assign correction_space = access_address[15:3] == 13'd5;
-  assign coef_space       = access_address[15:11] == 5'b00010;
-  assign channel          = coef_space ? access_address[10] : access_address[2];
-
   logic hit_id;
   logic hit_config;
   logic hit_ctrl;
@@ -87,29 +119,17 @@
   logic hit_term_b;
   logic hit_term_offset_i;
   logic hit_term_offset_q;
+  logic hit_misses;
 
-  assign hit_id        = global_space && access_address[2:0] == 3'd0;
-  assign hit_config    = global_space && access_address[2:0] == 3'd1;
-  assign hit_ctrl      = global_space && access_address[2:0] == 3'd2;
-  assign hit_status    = global_space && access_address[2:0] == 3'd3;
-  assign hit_time_low  = global_space && access_address[2:0] == 3'd4;
-  assign hit_time_high = global_space && access_address[2:0] == 3'd5;
-  assign hit_offset    = channel_space && access_address[1:0] == 2'd0;
-  assign hit_step      = channel_space && access_address[1:0] == 2'd1;
-  assign hit_length    = channel_space && access_address[1:0] == 2'd2;
-
-  assign hit_term_a        = correction_space && access_address[1:0] == 2'd0;
-  assign hit_term_b        = correction_space && access_address[1:0] == 2'd1;
-  assign hit_term_offset_i = correction_space && access_address[1:0] == 2'd2;
-  assign hit_term_offset_q = correction_space && access_address[1:0] == 2'd3;
+  assign {correction_space, coef_space, channel, hit_id,
+          hit_config, hit_ctrl, hit_status, hit_time_low, hit_time_high, hit_offset,
+          hit_step, hit_length, hit_term_a, hit_term_b, hit_term_offset_i, hit_term_offset_q,
+          hit_misses} = decode;
 
   // RECORD_MISSES
-  logic       hit_misses;
   logic [3:0] record_misses;
   logic [3:0] misses_clear;
 
-  assign hit_misses    = global_space && access_address[2:0] == 3'd6;
-
   // Write checks
   logic writable;
   logic step_in_range;
@@ -239,6 +259,8 @@
   end
 
 `ifndef SYNTHESIS
+  decode_held: assert property (@(posedge clk) access_valid |-> decode == decode_next);
+
   // Ports show a clearing write only across the clock crossing, so the bench cannot meet a set
   // in the same cycle on purpose. This checks every set that it does meet.
   set_wins: assert property (@(posedge clk) disable iff (rst)
diff -ruN a/rtl/zre_resampler.sv b/rtl/zre_resampler.sv
--- a/rtl/zre_resampler.sv
+++ b/rtl/zre_resampler.sv
@@ -4,7 +4,7 @@
 // the macro outputs while TAPS_PER_CYCLE taps a cycle are picked from it and from the window, then
 // interpolated, multiplied and summed in a pipeline that never stalls. Both products are taken in
 // two halves over two cycles and the taps' halves are summed ahead of the accumulator, so that no
-// stage holds more than one multiplier half or one adder. An output only starts when the small
+// stage holds more than one multiplier half or one sum. An output only starts when the small
 // output buffer has room for it and for every output still in flight, so an out_ready stall fills
 // the buffer and then holds the sequencer.
 module zre_resampler
@@ -47,10 +47,10 @@
   localparam int GROUP_BITS = $clog2(GROUPS);
   localparam int ROW_BITS   = TAPS * 16;
 
-  // An output holds its buffer credit for GROUPS + 8 cycles, from its first tap to its transfer,
+  // An output holds its buffer credit for GROUPS + 7 cycles, from its first tap to its transfer,
   // and the next output asks for credit while the one that many cycles older still holds it. At
-  // two taps a cycle that is three entries, rounded up to four for plain pointers.
-  localparam int CREDIT_CYCLES = GROUPS + 8;
+  // two taps a cycle that is two entries.
+  localparam int CREDIT_CYCLES = GROUPS + 7;
   localparam int OUT_DEPTH    = 2 ** $clog2(CREDIT_CYCLES / GROUPS + 1);
   localparam int POINTER_BITS = $clog2(OUT_DEPTH);
 
@@ -313,57 +313,35 @@
     end
   end
 
-  logic                   scale_valid;
-  logic                   scale_first;
-  logic                   scale_last;
-  logic                   scale_end;
-  logic signed [15:0]     scale_base    [TAPS_PER_CYCLE];
-  logic signed [15:0]     scale_delta   [TAPS_PER_CYCLE];
-  logic [SAMPLE_BITS-1:0] scale_sample  [TAPS_PER_CYCLE];
-  logic signed [25:0]     scale_product [TAPS_PER_CYCLE];
-
-  always_comb begin
-    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      scale_product[t] = (26'(half_high[t]) <<< 5) + 26'(half_low[t]);
-    end
-  end
-
-  always_ff @(posedge datapath_clk) begin
-    if (rst_q) begin
-      scale_valid <= 1'b0;
-    end else begin
-      scale_valid <= half_valid;
-    end
-    scale_first <= half_first;
-    scale_last  <= half_last;
-    scale_end   <= half_end;
-    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      scale_base[t]   <= half_base[t];
-      scale_delta[t]  <= scale_product[t][25:10];
-      scale_sample[t] <= half_sample[t];
-    end
-  end
-
   // interpolated coefficient
+  // The base joins the two halves of the interpolation product in one sum. Its low ten bits are
+  // zero, so the sum's bits from 10 up are exactly base plus the truncated product.
   logic                   tap_valid;
   logic                   tap_first;
   logic                   tap_last;
   logic                   tap_end;
   logic signed [16:0]     tap_coef   [TAPS_PER_CYCLE];
   logic [SAMPLE_BITS-1:0] tap_sample [TAPS_PER_CYCLE];
+  logic signed [26:0]     tap_sum    [TAPS_PER_CYCLE];
+
+  always_comb begin
+    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
+      tap_sum[t] = (27'(half_base[t]) <<< 10) + (27'(half_high[t]) <<< 5) + 27'(half_low[t]);
+    end
+  end
 
   always_ff @(posedge datapath_clk) begin
     if (rst_q) begin
       tap_valid <= 1'b0;
     end else begin
-      tap_valid <= scale_valid;
+      tap_valid <= half_valid;
     end
-    tap_first <= scale_first;
-    tap_last  <= scale_last;
-    tap_end   <= scale_end;
+    tap_first <= half_first;
+    tap_last  <= half_last;
+    tap_end   <= half_end;
     for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
-      tap_coef[t]   <= 17'(scale_base[t]) + 17'(scale_delta[t]);
-      tap_sample[t] <= scale_sample[t];
+      tap_coef[t]   <= tap_sum[t][26:10];
+      tap_sample[t] <= half_sample[t];
     end
   end
 
