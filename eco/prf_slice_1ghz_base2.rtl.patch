--- a/rtl/prf_slice.sv
+++ b/rtl/prf_slice.sv
@@ -38,6 +38,8 @@
 
   localparam int BANKS = 2;
   localparam int BYPASS_INPUTS = NUM_WB * (BYPASS_DEPTH - 1);
+  localparam int HELD_ENTRIES = BYPASS_DEPTH - 2;
+  localparam int POINTER_W = (HELD_ENTRIES > 1) ? $clog2(HELD_ENTRIES) : 1;
 
   logic                                   reset_n;
   logic [NUM_RD_PORTS-1:0]                read_en;
@@ -50,6 +52,8 @@
 
   logic [NUM_WB-1:0][SLICE_W-1:0]         write_source;
   logic [BYPASS_INPUTS-1:0][SLICE_W-1:0]  bypass;
+  logic [POINTER_W-1:0]                   newest;
+  logic [NUM_REQ-1:0][SEL_W-1:0]          xbar_select;
 
   logic                                   bist_active;
   logic                                   bist_read_en;
@@ -88,9 +92,12 @@
   // Write-back stages
   prf_slice_wb_stages u_wb_stages (
     .clk          (clk),
+    .reset_n      (reset_n),
+    .scan_en      (scan_en),
     .wb_data0     (wb_data0),
     .wb_data1     (wb_data1),
     .write_source (write_source),
+    .newest       (newest),
     .bypass       (bypass)
   );
 
@@ -140,14 +147,30 @@
     .read_data       (read_data)
   );
 
-  // Crossbar inputs: read ports 0 to 3, then bus 0 stages 2 to D, then bus 1
+  // Crossbar inputs: read ports 0 to 3, then bus 0 stage 2 and its entries, then bus 1
   assign sources = {bypass, read_data};
 
+  // A select names a stage. Stages 3 to D are held in entries, so their codes are
+  // converted to the entry that holds the stage now, once for each operand.
+  always_comb begin
+    for (int i = 0; i < NUM_REQ; i++) begin
+      xbar_select[i] = select[i];
+      for (int b = 0; b < NUM_WB; b++) begin
+        for (int k = 3; k <= BYPASS_DEPTH; k++) begin
+          if (select[i] == SEL_W'(NUM_RD_PORTS + b * (BYPASS_DEPTH - 1) + k - 2)) begin
+            xbar_select[i] = SEL_W'(NUM_RD_PORTS + b * (BYPASS_DEPTH - 1) + 1)
+                           + SEL_W'(POINTER_W'(newest - POINTER_W'(k - 3)));
+          end
+        end
+      end
+    end
+  end
+
   for (genvar i = 0; i < NUM_REQ; i++) begin : g_operand
     prf_slice_xbar u_xbar (
       .clk     (clk),
       .sources (sources),
-      .select  (select[i]),
+      .select  (xbar_select[i]),
       .operand (operand[i])
     );
   end
--- a/rtl/prf_slice_wb_stages.sv
+++ b/rtl/prf_slice_wb_stages.sv
@@ -1,35 +1,89 @@
-// Write-back data stages of both buses
+// Write-back data stages of both buses. Stages 1 and 2 shift as registers; stages 3 to D
+// stay where they were written. Each bus keeps D-2 entries, and every cycle the entry after
+// the newest takes stage 2 under its own clock gate while a pointer moves instead of the
+// data, so stage k (k >= 3) is the entry written k-3 cycles before the newest. The pointer
+// is binary over a power-of-two entry count, so every code that scan can load is legal.
 module prf_slice_wb_stages
   import prf_pkg::*;
+#(
+  parameter int ENTRIES = BYPASS_DEPTH - 2,
+  parameter int POINTER_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1
+)
 (
   input  logic                                          clk,
+  input  logic                                          reset_n,
+  input  logic                                          scan_en,
   input  logic [SLICE_W-1:0]                            wb_data0,
   input  logic [SLICE_W-1:0]                            wb_data1,
   output logic [NUM_WB-1:0][SLICE_W-1:0]                write_source,
+  output logic [POINTER_W-1:0]                          newest,
   output logic [NUM_WB*(BYPASS_DEPTH-1)-1:0][SLICE_W-1:0] bypass
 );
 
-  // Stage k holds the data of cycle W during cycle W+k. The SRAM write commits at the end
-  // of W+D-2, so it takes stage D-2, and stages 2 to D are the crossbar's bypass inputs.
+  if (ENTRIES < 1 || (ENTRIES & (ENTRIES - 1)) != 0) begin : g_entries_check
+    $error("the held stages need a power-of-two entry count, not %0d", ENTRIES);
+  end
+
+  // The SRAM write commits at the end of W+D-2, so it takes stage D-2, a register
   localparam int WRITE_STAGE = BYPASS_DEPTH - 2;
 
-  logic [NUM_WB-1:0][BYPASS_DEPTH:1][SLICE_W-1:0] stage;
+  logic [NUM_WB-1:0][2:1][SLICE_W-1:0]        stage;
+  logic [NUM_WB-1:0][ENTRIES-1:0][SLICE_W-1:0] entry;
+  logic [POINTER_W-1:0]                       next;
+  logic [ENTRIES-1:0]                         write_entry;
+  logic [NUM_WB-1:0][ENTRIES-1:0]             entry_clk;
 
+  // Stages 1 and 2
   always_ff @(posedge clk) begin
     stage[0][1] <= wb_data0;
     stage[1][1] <= wb_data1;
-    for (int k = 2; k <= BYPASS_DEPTH; k++) begin
-      stage[0][k] <= stage[0][k-1];
-      stage[1][k] <= stage[1][k-1];
+    stage[0][2] <= stage[0][1];
+    stage[1][2] <= stage[1][1];
+  end
+
+  // Pointer to the newest entry. Reset only gives four-state simulation a known code;
+  // the entries' order holds again D cycles after reset ends.
+  if (ENTRIES > 1) begin : g_pointer
+    assign next = reset_n ? POINTER_W'(newest + 1'b1) : '0;
+
+    always_ff @(posedge clk) begin
+      newest <= next;
+    end
+  end else begin : g_single
+    assign next = '0;
+    assign newest = '0;
+  end
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      write_entry[e] = (next == POINTER_W'(e));
+    end
+  end
+
+  // Entries, one clock gate each; scan enable opens every gate for shift
+  for (genvar b = 0; b < NUM_WB; b++) begin : g_bus
+    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
+      prf_clock_gate u_gate (
+        .clk     (clk),
+        .en      (write_entry[e]),
+        .test_en (scan_en),
+        .gclk    (entry_clk[b][e])
+      );
+
+      always_ff @(posedge entry_clk[b][e]) begin
+        entry[b][e] <= stage[b][2];
+      end
     end
   end
 
-  // Taps
+  // Taps: stage 2, then the entries in their fixed order. The operand selects are
+  // converted from stages to entries before the crossbar (prf_slice).
   always_comb begin
     for (int b = 0; b < NUM_WB; b++) begin
       write_source[b] = stage[b][WRITE_STAGE];
-      for (int k = 2; k <= BYPASS_DEPTH; k++) begin
-        bypass[b*(BYPASS_DEPTH-1)+k-2] = stage[b][k];
+      bypass[b*(BYPASS_DEPTH-1)] = stage[b][2];
+      for (int e = 0; e < ENTRIES; e++) begin
+        bypass[b*(BYPASS_DEPTH-1)+1+e] = entry[b][e];
       end
     end
   end
