--- a/tb/prf_ref_model.sv
+++ b/tb/prf_ref_model.sv
@@ -164,6 +164,8 @@
     int unsigned   n_test_mode_mask_checks [4];
     int unsigned   n_test_mode_mask_errors [4];
     int unsigned   n_replays;
+    int unsigned   n_losers_counted;
+    int unsigned   n_losers_refused;
     int unsigned   n_wb_written;
     int unsigned   n_errors;
 
@@ -226,6 +228,8 @@
         n_test_mode_mask_errors[k] = 0;
       end
       n_replays = 0;
+      n_losers_counted = 0;
+      n_losers_refused = 0;
       n_wb_written = 0;
       n_errors = 0;
     endfunction
@@ -624,6 +628,29 @@
       history[n & 63] = regs;
     endfunction
 
+    // Requests of one cycle that CNT_REPLAY counts: those the grant rule does not grant, in
+    // a cycle that was not refused. Where the testbench leaves the refusal open, the replay
+    // seen decides, because a refusal replays every valid request and arbitration never does.
+    function int lost_arbitration(int k);
+      int lost;
+      lost = $countones(ring[k].valid & ~ring[k].granted);
+      case (ring[k].mode)
+        REPLAY_NONE: ;
+        REPLAY_ALL: begin
+          n_losers_refused += lost;
+          lost = 0;
+        end
+        default: begin
+          if ((ring[k].replay & ring[k].valid) == ring[k].valid) begin
+            n_losers_refused += lost;
+            lost = 0;
+          end
+        end
+      endcase
+      n_losers_counted += lost;
+      return lost;
+    endfunction
+
     // Outputs of core cycle n: replay of n-2 and operands of n-6
     function void check(longint n, prf_obs_t o);
       int r;
@@ -631,6 +658,7 @@
       bit [NREQ-1:0] normal;
       bit [NREQ-1:0] all;
       bit ok;
+      int lost;
 
       r = int'((n - 2) & 15);
       if (ring[r].live && ring[r].accepted && ring[r].cycle == n - 2) begin
@@ -656,8 +684,9 @@
         ring[r].replay_seen = ok;
         ring[r].replay = $isunknown(o.replay) ? '1 : o.replay;
         n_replays += $countones(ring[r].replay & ring[r].valid);
-        if ((ring[r].replay & ring[r].valid) != '0)
-          add_effect(n + 1, ADD_COUNT, C_REPLAY, $countones(ring[r].replay & ring[r].valid));
+        lost = lost_arbitration(r);
+        if (lost != 0)
+          add_effect(n + 1, ADD_COUNT, C_REPLAY, lost);
 
         if ($isunknown(o.mask_replay)) begin
           ok = 1'b0;
--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -465,6 +465,23 @@
     endcase
   endfunction
 
+  function automatic string register_name(bit [11:0] addr);
+    if (!prf_ref_model::mapped(addr))
+      return "unmapped";
+    case (addr)
+      A_ID: return "ID";
+      A_CONFIG: return "CONFIG";
+      A_STATUS: return "STATUS";
+      A_ERROR: return "ERROR";
+      A_CNT_REPLAY: return "CNT_REPLAY";
+      A_CNT_CONFLICT: return "CNT_CONFLICT";
+      A_CNT_WB_CONFLICT: return "CNT_WB_CONFLICT";
+      A_CNT_WB_DROP: return "CNT_WB_DROP";
+      A_BIST_CTRL: return "BIST_CTRL";
+      default: return "BIST_STATUS";
+    endcase
+  endfunction
+
   // Writes act at their handshake; every response is checked against the model
   function automatic void axi_bookkeeping();
     while (axi.handshaked.size() != 0) begin
@@ -490,8 +507,8 @@
       else if (model.expected_read(r.addr, r.accept_cycle + 1, value, resp)) begin
         reg_checks++;
         if (r.data != value || r.resp != resp)
-          fail($sformatf("read %03h handshaked at edge %0d gave %h resp %b, the model expects %h resp %b",
-                         r.addr, r.accept_cycle + 1, r.data, r.resp, value, resp));
+          fail($sformatf("read %03h (%s) handshaked at edge %0d gave %h resp %b, the model expects %h resp %b",
+                         r.addr, register_name(r.addr), r.accept_cycle + 1, r.data, r.resp, value, resp));
       end
     end
   endfunction
@@ -776,8 +793,8 @@
     bit [1:0] resp;
     axi_read(addr, data, resp);
     check(resp == expected_resp && (data & mask) == (expected & mask),
-          $sformatf("%s: read %03h gave %h resp %b, expected %h (mask %h) resp %b",
-                    what, addr, data, resp, expected, mask, expected_resp));
+          $sformatf("%s: read %03h (%s) gave %h resp %b, expected %h (mask %h) resp %b",
+                    what, addr, register_name(addr), data, resp, expected, mask, expected_resp));
   endtask
 
   task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, string what,
@@ -1655,7 +1672,7 @@
     wait_bist();
     read_expect(A_CNT_WB_DROP, 32'd2, "CNT_WB_DROP after write-backs tagged in H+1 and H+2");
     read_expect(A_ERROR, 32'h2, "ERROR.WB_DROPPED after a drop in H+2");
-    read_expect(A_CNT_REPLAY, 32'd1, "CNT_REPLAY after one refused request");
+    read_expect(A_CNT_REPLAY, 32'd0, "CNT_REPLAY after a refused request, which is not counted");
     read_all_registers();
   endtask
 
