--- a/rtl/rec_merge.sv
+++ b2/rtl/rec_merge.sv
@@ -1,6 +1,10 @@
 // Merges the records of the four partitions into the grading stream.
 // The partitions take turns, one per cycle in which the output register is empty, so the ready of a
 // partition is a plain register decode. The partition number is written into bits 63:62 on the way.
+// Records accepted with the rewrite bit are counted modulo 2^16 for REWRITE_COUNT. A read never clears
+// the count, so a ring reset that drops a read's answer loses nothing. grade_ready arrives late in the
+// cycle, so an accepted flagged record is registered first and counted one edge later, and the count
+// given out adds that registered record back.
 module rec_merge (
   input  logic         clk,
   input  logic         rst_n,
@@ -12,12 +16,15 @@
   output logic [63:0]  grade_data,
   output logic         grade_valid,
   input  logic         grade_ready,
-  output logic         idle
+  output logic         idle,
+  output logic [15:0]  rewrite_count
 );
 
   logic [1:0]  turn;
   logic        take;
   logic [61:0] record;
+  logic        flagged_taken;
+  logic [15:0] flagged_total;
 
   // partition on turn
   assign rec_ready = grade_valid ? 4'd0 : 4'b0001 << turn;
@@ -44,4 +51,17 @@
 
   assign idle = ~grade_valid;
 
+  // flagged records accepted
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flagged_taken <= 1'b0;
+      flagged_total <= 16'd0;
+    end else begin
+      flagged_taken <= grade_valid & grade_ready & grade_data[58];
+      flagged_total <= flagged_total + {15'd0, flagged_taken};
+    end
+  end
+
+  assign rewrite_count = flagged_total + {15'd0, flagged_taken};
+
 endmodule
--- a/rtl/reg_master.sv
+++ b2/rtl/reg_master.sv
@@ -1,5 +1,5 @@
 // Core-side register access for the ring node.
-// A request is decoded in its first cycle. Writes, unmapped addresses, STATUS and GATE_CLOSE are answered
+// A request is decoded in its first cycle. Writes, unmapped addresses, STATUS, GATE_CLOSE and REWRITE_COUNT are answered
 // at once. Every other read opens the clock gates, waits until they have been open at two edges, and is
 // then sent to one partition or to the correlator, whose answer is returned.
 module reg_master (
@@ -20,6 +20,7 @@
   input  logic        outstanding,
   input  logic        search_busy,
   input  logic [15:0] gate_close_index,
+  input  logic [15:0] rewrite_count,
 
   output logic [3:0]  part_req,
   output logic [11:0] part_addr,
@@ -37,6 +38,7 @@
   // address decode
   logic        status_hit;
   logic        gate_close_hit;
+  logic        rewrite_count_hit;
   logic        corr_state_hit;
   logic        log_pointer_hit;
   logic        log_drop_hit;
@@ -63,6 +65,7 @@
 
   assign status_hit = core_addr == 16'h0100;
   assign gate_close_hit = core_addr == 16'h0105;
+  assign rewrite_count_hit = core_addr == 16'h010E;
   assign corr_state_hit = (core_addr >= 16'h0101) & (core_addr <= 16'h0104);
   assign log_pointer_hit = (core_addr >= 16'h0106) & (core_addr <= 16'h0109);
   assign log_drop_hit = (core_addr >= 16'h010A) & (core_addr <= 16'h010D);
@@ -73,7 +76,7 @@
 
   assign part_hit = log_pointer_hit | log_drop_hit | coef_hit | log_hit;
   assign corr_hit = corr_state_hit | offset_hit;
-  assign register_hit = status_hit | gate_close_hit | part_hit | corr_hit;
+  assign register_hit = status_hit | gate_close_hit | rewrite_count_hit | part_hit | corr_hit;
 
   // partition and unit address
   always_comb begin
@@ -132,6 +135,10 @@
           core_ack <= 1'b1;
           core_rdata <= gate_close_index;
           core_resp <= RESP_OKAY;
+        end else if (rewrite_count_hit) begin
+          core_ack <= 1'b1;
+          core_rdata <= rewrite_count;
+          core_resp <= RESP_OKAY;
         end else if (~register_hit) begin
           core_ack <= 1'b1;
           core_rdata <= 16'd0;
--- a/rtl/rwv_top.sv
+++ b2/rtl/rwv_top.sv
@@ -84,6 +84,7 @@
   logic [15:0]        gate_close_index;
   logic [3:0]         part_idle;
   logic               merge_idle;
+  logic [15:0]        rewrite_count;
 
   // write side
   logic [31:0]        bit_q;
@@ -205,6 +206,7 @@
     .outstanding      (outstanding),
     .search_busy      (search_busy),
     .gate_close_index (gate_close_index),
+    .rewrite_count    (rewrite_count),
     .part_req         (part_req),
     .part_addr        (part_addr),
     .part_rdata       (part_rdata),
@@ -709,7 +711,8 @@
     .grade_data  (grade_data),
     .grade_valid (grade_valid),
     .grade_ready (grade_ready),
-    .idle        (merge_idle)
+    .idle        (merge_idle),
+    .rewrite_count (rewrite_count)
   );
 
 endmodule
