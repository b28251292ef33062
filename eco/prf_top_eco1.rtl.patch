--- a/rtl/prf_top.sv
+++ b/rtl/prf_top.sv
@@ -413,6 +413,7 @@
     .rst_n           (core_rst_n),
     .count_enable    (count_enable),
     .replay          (replay),
+    .refuse          (refuse),
     .bank_conflict   (bank_conflict),
     .wb_conflict     (wb_conflict),
     .wb_dropped      (wb_dropped),
--- a/rtl/prf_top_status.sv
+++ b/rtl/prf_top_status.sv
@@ -6,6 +6,7 @@
   input  logic               rst_n,
   input  logic               count_enable,
   input  logic [NUM_REQ-1:0] replay,
+  input  logic               refuse,
   input  logic               bank_conflict,
   input  logic               wb_conflict,
   input  logic [1:0]         wb_dropped,
@@ -21,22 +22,27 @@
 
   logic [2:0] replay_count;
   logic [2:0] replay_count_q;
+  logic       refuse_q;
   logic [1:0] drop_count_q;
   logic [1:0] error_set;
 
-  // Event counts, registered ahead of the counters
+  // Event counts, registered ahead of the counters. replay in R+2 marks the requests of R
+  // that were not granted or were refused; refuse_q holds the refusal of their cycle R+1,
+  // so only the requests that lost arbitration are counted.
   always_comb begin
     replay_count = '0;
     for (int i = 0; i < NUM_REQ; i++) begin
-      replay_count = replay_count + 3'(replay[i]);
+      replay_count = replay_count + 3'(replay[i] & ~refuse_q);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      refuse_q <= 1'b0;
       replay_count_q <= '0;
       drop_count_q <= '0;
     end else begin
+      refuse_q <= refuse;
       replay_count_q <= replay_count;
       drop_count_q <= wb_dropped + 2'(mask_wb_dropped);
     end
