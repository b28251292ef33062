--- a/rtl/prf_top.sv
+++ b/rtl/prf_top.sv
@@ -87,6 +87,9 @@
   logic                                   bist_fail;
   logic [NUM_SLICES-1:0]                  bist_slice_failed;
   logic                                   bist_mask_failed;
+  logic                                   bist_refused;
+  logic                                   request_active;
+  logic                                   mask_request_active;
   logic                                   bist_start_request;
 
   // Broadcast next values
@@ -173,6 +176,7 @@
     .req_tag       (req_tag),
     .req_age       (req_age),
     .replay        (replay),
+    .active        (request_active),
     .bank_conflict (bank_conflict),
     .rd_en_next    (rd_en_next),
     .rd_addr_next  (rd_addr_next),
@@ -379,6 +383,7 @@
     .mask_req_valid  (mask_req_valid),
     .mask_req_tag    (mask_req_tag),
     .mask_replay     (mask_replay),
+    .active          (mask_request_active),
     .mask_wb_valid   (mask_wb_valid),
     .mask_wb_tag     (mask_wb_tag),
     .mask_wb_data    (mask_wb_data),
@@ -395,6 +400,7 @@
     .clk           (top_clk),
     .rst_n         (core_rst_n),
     .start_request (bist_start_request),
+    .request_active (request_active | mask_request_active),
     .busy          (bist_busy),
     .engine_start  (bist_engine_start),
     .slice_done    (bist_done_arrived),
@@ -404,7 +410,8 @@
     .done          (bist_done),
     .fail          (bist_fail),
     .slice_failed  (bist_slice_failed),
-    .mask_failed   (bist_mask_failed)
+    .mask_failed   (bist_mask_failed),
+    .refused       (bist_refused)
   );
 
   // Errors and counters
@@ -463,6 +470,7 @@
     .bist_fail       (bist_fail),
     .bist_slice_fail (bist_slice_failed),
     .bist_mask_fail  (bist_mask_failed),
+    .bist_refused    (bist_refused),
     .count_enable    (count_enable),
     .force_replay    (force_replay),
     .error_clear     (error_clear),
--- a/rtl/prf_top_arbiter.sv
+++ b/rtl/prf_top_arbiter.sv
@@ -16,6 +16,7 @@
   input  logic [NUM_REQ*TAG_W-1:0]      req_tag,
   input  logic [NUM_REQ*AGE_W-1:0]      req_age,
   output logic [NUM_REQ-1:0]            replay,
+  output logic                          active,
   output logic                          bank_conflict,
   output logic [NUM_RD_PORTS-1:0]       rd_en_next,
   output logic [NUM_RD_PORTS*ROW_W-1:0] rd_addr_next,
@@ -144,6 +145,9 @@
 
   assign rd_addr_next = port_row;
 
+  // A request in its cycle R+1, for BIST_STATUS.REFUSED
+  assign active = |valid_q;
+
   // Replay and conflict, registered at the end of R+1
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/prf_top_axi.sv
+++ b/rtl/prf_top_axi.sv
@@ -48,6 +48,7 @@
   input  logic                  bist_fail,
   input  logic [NUM_SLICES-1:0] bist_slice_fail,
   input  logic                  bist_mask_fail,
+  input  logic                  bist_refused,
 
   // CONFIG, copied into the core domain
   output logic                  count_enable,
@@ -59,7 +60,7 @@
   output logic                  bist_start
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5052_4602;
 
   localparam logic [3:0] REG_ID              = 4'd0;
   localparam logic [3:0] REG_CONFIG          = 4'd1;
@@ -185,7 +186,7 @@
       REG_CNT_CONFLICT:    read_value = cnt_conflict;
       REG_CNT_WB_CONFLICT: read_value = cnt_wb_conflict;
       REG_CNT_WB_DROP:     read_value = cnt_wb_drop;
-      REG_BIST_STATUS:     read_value[8:0] = {bist_mask_fail, bist_slice_fail, 1'b0, bist_fail, bist_done, bist_busy};
+      REG_BIST_STATUS:     read_value[8:0] = {bist_mask_fail, bist_slice_fail, bist_refused, bist_fail, bist_done, bist_busy};
       default:             read_value = '0;
     endcase
   end
--- a/rtl/prf_top_bist.sv
+++ b/rtl/prf_top_bist.sv
@@ -2,13 +2,15 @@
 // A START makes BIST pending: from the next cycle every request is refused and every
 // write-back dropped. After a fixed drain time the slices' engines and the mask engine start
 // together, and DONE and FAIL are collected once all five engines have reported done. BUSY
-// covers both phases; DONE and FAIL hold until the next START.
+// covers both phases; DONE and FAIL hold until the next START. REFUSED records that a
+// request or mask request was refused while BUSY, and is cleared with DONE.
 module prf_top_bist
   import prf_pkg::*;
 (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  start_request,
+  input  logic                  request_active,
   output logic                  busy,
   output logic                  engine_start,
   input  logic [NUM_SLICES-1:0] slice_done,
@@ -18,7 +20,8 @@
   output logic                  done,
   output logic                  fail,
   output logic [NUM_SLICES-1:0] slice_failed,
-  output logic                  mask_failed
+  output logic                  mask_failed,
+  output logic                  refused
 );
 
   // The last granted read meets the SRAMs two edges after BUSY rises and is in the read data
@@ -45,6 +48,7 @@
   logic [NUM_SLICES:0]   failed_q;
   logic                  done_q;
   logic                  fail_q;
+  logic                  refused_q;
 
   logic                  collect;
   logic [NUM_SLICES:0]   seen_next;
@@ -96,7 +100,21 @@
     end
   end
 
+  // The clear comes from the accepted START, in the last cycle before BUSY, and a set needs
+  // BUSY in the request's cycle R+1, so the two never meet at one edge. A clear taken from
+  // the rise of BUSY would land an edge later, on the set of a request refused in H+2.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_q <= 1'b0;
+    end else if (state_q == IDLE && start_request) begin
+      refused_q <= 1'b0;
+    end else if (state_q != IDLE && request_active) begin
+      refused_q <= 1'b1;
+    end
+  end
+
   assign busy = state_q != IDLE;
+  assign refused = refused_q;
   assign done = done_q;
   assign fail = fail_q;
   assign slice_failed = failed_q[NUM_SLICES-1:0];
--- a/rtl/prf_top_mask.sv
+++ b/rtl/prf_top_mask.sv
@@ -17,6 +17,7 @@
   input  logic [1:0]              mask_req_valid,
   input  logic [2*MASK_TAG_W-1:0] mask_req_tag,
   output logic [1:0]              mask_replay,
+  output logic                    active,
 
   input  logic                    mask_wb_valid,
   input  logic [MASK_TAG_W-1:0]   mask_wb_tag,
@@ -85,6 +86,9 @@
     end
   end
 
+  // A mask request in its cycle R+1, for BIST_STATUS.REFUSED
+  assign active = |request_valid_q;
+
   always_ff @(posedge clk) begin
     request_tag_q <= mask_req_tag;
     read_tag_q <= request_tag_q;
