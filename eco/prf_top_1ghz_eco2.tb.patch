--- a/tb/prf_tb_pkg.sv
+++ b/tb/prf_tb_pkg.sv
@@ -86,7 +86,7 @@
   localparam bit [11:0] A_CNT_WB_DROP = 12'h01C;
   localparam bit [11:0] A_BIST_CTRL = 12'h020;
   localparam bit [11:0] A_BIST_STATUS = 12'h024;
-  localparam bit [31:0] ID_VALUE = 32'h5052_4601;
+  localparam bit [31:0] ID_VALUE = 32'h5052_4602;
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
--- a/tb/prf_ref_model.sv
+++ b/tb/prf_ref_model.sv
@@ -45,6 +45,21 @@
     bit [6:0]                mwb_tag;
   } prf_slot_t;
 
+  // A cycle R+1 whose end sets BIST_STATUS.REFUSED if BIST was busy in it: some request or
+  // mask request was taken in R. The replay seen in R+2 decides where the model can't.
+  typedef struct {
+    longint                  set_cycle;
+    bit                      seen;
+    bit                      refused;
+    bit                      force_possible;
+  } refusal_t;
+
+  typedef enum int {
+    BUSY_NO,
+    BUSY_YES,
+    BUSY_UNSURE
+  } busy_e;
+
   // A change of a core register that lands at the end of a given cycle
   typedef enum int {
     ADD_COUNT,
@@ -156,6 +171,17 @@
     int            n_unit_reads_before;
     int            n_unit_reads_after;
 
+    // BIST_STATUS.REFUSED: the previous value up to the clear at the end of cycle
+    // refused_clear, then the cycles that may set it. Nothing is kept after a sure set.
+    bit            refused_before;
+    bit            refused_before_known;
+    longint        refused_clear;
+    refusal_t      refusals [$];
+    longint        refused_sure;
+    // BIST_STATUS reads judged with REFUSED 0 and 1, and those left open by REFUSED alone
+    int unsigned   n_refused_reads [2];
+    int unsigned   n_refused_open;
+
     // Core registers
     core_regs_t    regs;
     core_regs_t    history [64];
@@ -226,6 +252,12 @@
       bist_result = 32'h2;
       result_before = 32'h2;
       failing_slices = '0;
+      refused_before = 1'b0;
+      refused_before_known = 1'b1;
+      refused_clear = 0;
+      refused_sure = NEVER;
+      n_refused_reads = '{0, 0};
+      n_refused_open = 0;
       regs = '0;
       n_replay_checks = 0;
       n_mask_replay_checks = 0;
@@ -477,6 +509,61 @@
       return c >= busy_from && c < busy_until;
     endfunction
 
+    // BUSY in cycle c as far as the testbench knows. The mask engine makes 1,280 accesses,
+    // so BUSY holds at least that long.
+    function busy_e busy_state(longint c);
+      if (busy_from == NEVER || c < busy_from || (busy_until != NEVER && c >= busy_until))
+        return BUSY_NO;
+      if (busy_until == NEVER ? c < busy_from + 1280 : c <= end_after)
+        return BUSY_YES;
+      return BUSY_UNSURE;
+    endfunction
+
+    // REFUSED once every change up to the end of cycle c has landed, and whether it is known
+    function bit refused_at(longint c, output bit value);
+      bit open;
+      value = 1'b0;
+      if (c < refused_clear) begin
+        value = refused_before;
+        return refused_before_known;
+      end
+      open = 1'b0;
+      foreach (refusals[k]) begin
+        if (refusals[k].set_cycle > c)
+          break;
+        case (busy_state(refusals[k].set_cycle))
+          BUSY_YES: begin
+            value = 1'b1;
+            return 1'b1;
+          end
+          BUSY_NO: ;
+          default: begin
+            if (!refusals[k].seen || (refusals[k].refused && refusals[k].force_possible))
+              open = 1'b1;
+            else if (refusals[k].refused) begin
+              value = 1'b1;
+              return 1'b1;
+            end
+          end
+        endcase
+      end
+      return !open;
+    endfunction
+
+    // Where BUSY was unsure, a refusal of every request of R means BIST, since arbitration
+    // always grants some request, unless FORCE_REPLAY may have been in force
+    function void note_refusal(longint set_cycle, bit refused);
+      for (int k = refusals.size() - 1; k >= 0; k--) begin
+        if (refusals[k].set_cycle == set_cycle) begin
+          refusals[k].seen = 1'b1;
+          refusals[k].refused = refused;
+          return;
+        end
+        if (refusals[k].set_cycle < set_cycle)
+          return;
+      end
+    endfunction
+
     // Requests of cycle R are refused by the state in R+1
     function replay_mode_e replay_mode_for(longint r);
       if (replay_either)
@@ -520,6 +607,11 @@
       busy_until = NEVER;
       end_after = NEVER;
       done_before = 1'b0;
+      refused_before = 1'b0;
+      refused_before_known = 1'b1;
+      refused_clear = 0;
+      refusals.delete();
+      refused_sure = NEVER;
     endfunction
 
     // A counter loaded from outside: it holds the value from the end of cycle c on
@@ -560,7 +652,7 @@
     function void bist_ended(longint lo, longint hi, bit [31:0] result = 32'h2);
       busy_until = hi;
       end_after = lo;
-      bist_result = result;
+      bist_result = result & ~32'h8;
       foreach (vreg[t]) begin
         vreg[t] = '0;
         vknown[t] = 1'b1;
@@ -654,6 +746,20 @@
       ring[k].age = s.req_age;
       ring[k].mvalid = s.mask_req_valid;
       ring[k].mtag = s.mask_req_tag;
+
+      // Requests that BIST may refuse. FORCE_REPLAY counts as possible for eight cycles after
+      // it was last on, because after an AXI reset the core's copy has no exact edge.
+      if ((s.req_valid != '0 || s.mask_req_valid != '0) && refused_sure == NEVER && busy_state(n + 1) != BUSY_NO) begin
+        refusal_t f;
+        f.set_cycle = n + 1;
+        f.seen = 1'b0;
+        f.refused = 1'b0;
+        f.force_possible = config_unknown || config_core_at(n + 1)[1] ||
+                           (config_core_old[1] && n + 1 < config_core_from + 8);
+        refusals.push_back(f);
+        if (busy_state(n + 1) == BUSY_YES)
+          refused_sure = n + 1;
+      end
       if (bank_conflict(s.req_valid, s.req_tag))
         add_effect(n + 2, ADD_COUNT, C_CONFLICT, 1);
 
@@ -792,6 +898,9 @@
                           n, o.mask_replay, n - 2, ring[r].mvalid, ring[r].mode.name()));
         ring[r].mreplay_seen = ok;
         ring[r].mreplay = $isunknown(o.mask_replay) ? '1 : o.mask_replay;
+        if (!$isunknown({o.replay, o.mask_replay}))
+          note_refusal(n - 1, (o.replay & ring[r].valid) == ring[r].valid &&
+                              (o.mask_replay & ring[r].mvalid) == ring[r].mvalid);
       end
 
       d = int'((n - 6) & 15);
@@ -911,6 +1020,10 @@
           if (strb[0] && data[0] && !(busy_from != NEVER && busy_until == NEVER)) begin
             done_before = busy_from != NEVER;
             result_before = bist_result;
+            refused_before_known = refused_at(h, refused_before);
+            refused_clear = h + 1;
+            refusals.delete();
+            refused_sure = NEVER;
             busy_from = h + 2;
             busy_until = NEVER;
             end_after = NEVER;
@@ -977,7 +1090,16 @@
         A_CNT_WB_CONFLICT: value = held.count[C_WB_CONFLICT];
         A_CNT_WB_DROP: value = held.count[C_WB_DROP];
         A_BIST_STATUS: begin
+          bit refused;
           known = bist_status_at(g - 1, value);
+          if (!refused_at(g - 2, refused)) begin
+            if (known)
+              n_refused_open++;
+            return 1'b0;
+          end
+          value[3] = refused;
+          if (known)
+            n_refused_reads[refused]++;
           if (known && value[0] && failing_slices != '0) begin
             if (g - 1 < busy_from + UNIT_BITS_AFTER)
               n_unit_reads_before++;
--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -482,6 +482,33 @@
     endcase
   endfunction
 
+  // The fields of a read that differ, for the registers of revision 0x02
+  function automatic string differing_fields(bit [11:0] addr, bit [31:0] data, bit [31:0] expected);
+    if (addr == A_ID && data != expected)
+      return $sformatf(", ID revision %02h, expected %02h", data[7:0], expected[7:0]);
+    if (addr == A_BIST_STATUS && data[3] != expected[3])
+      return $sformatf(", BIST_STATUS.REFUSED %b, expected %b", data[3], expected[3]);
+    return "";
+  endfunction
+
+  // A read judged again by the model once it knows more, such as the end of BUSY
+  function automatic bit judge_again(int id, string what);
+    bit [31:0] value;
+    bit [1:0] resp;
+    axi_result_t r;
+    r = axi.result[id];
+    if (!model.expected_read(r.addr, r.accept_cycle + 1, value, resp)) begin
+      fail($sformatf("%s: the model can't judge the read of %s handshaked at edge %0d", what,
+                     register_name(r.addr), r.accept_cycle + 1));
+      return 1'b0;
+    end
+    check(r.data == value && r.resp == resp,
+          $sformatf("%s: read %03h (%s) handshaked at edge %0d gave %h resp %b, the model expects %h resp %b%s",
+                    what, r.addr, register_name(r.addr), r.accept_cycle + 1, r.data, r.resp, value, resp,
+                    differing_fields(r.addr, r.data, value)));
+    return r.data == value && r.resp == resp;
+  endfunction
+
   // Writes act at their handshake; every response is checked against the model
   function automatic void axi_bookkeeping();
     while (axi.handshaked.size() != 0) begin
@@ -507,8 +534,9 @@
       else if (model.expected_read(r.addr, r.accept_cycle + 1, value, resp)) begin
         reg_checks++;
         if (r.data != value || r.resp != resp)
-          fail($sformatf("read %03h (%s) handshaked at edge %0d gave %h resp %b, the model expects %h resp %b",
-                         r.addr, register_name(r.addr), r.accept_cycle + 1, r.data, r.resp, value, resp));
+          fail($sformatf("read %03h (%s) handshaked at edge %0d gave %h resp %b, the model expects %h resp %b%s",
+                         r.addr, register_name(r.addr), r.accept_cycle + 1, r.data, r.resp, value, resp,
+                         differing_fields(r.addr, r.data, value)));
       end
     end
   endfunction
@@ -793,8 +821,9 @@
     bit [1:0] resp;
     axi_read(addr, data, resp);
     check(resp == expected_resp && (data & mask) == (expected & mask),
-          $sformatf("%s: read %03h (%s) gave %h resp %b, expected %h (mask %h) resp %b",
-                    what, addr, register_name(addr), data, resp, expected, mask, expected_resp));
+          $sformatf("%s: read %03h (%s) gave %h resp %b, expected %h (mask %h) resp %b%s",
+                    what, addr, register_name(addr), data, resp, expected, mask, expected_resp,
+                    differing_fields(addr, data & mask, expected & mask)));
   endtask
 
   task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, string what,
@@ -923,6 +952,9 @@
     $display("CHECKS cycles %0d replay %0d mask_replay %0d operands %0d mask_operands %0d unknown_skipped %0d axi_transfers %0d registers %0d other %0d",
              cycle, model.n_replay_checks, model.n_mask_replay_checks, model.n_opnd_checks,
              model.n_mask_opnd_checks, model.n_opnd_unknown, axi.n_transfers, reg_checks, tb_checks);
+    if (model.n_refused_reads.sum() + model.n_refused_open != 0)
+      $display("CHECKS BIST_STATUS.REFUSED judged by the model: %0d reads of 0, %0d of 1, %0d left open",
+               model.n_refused_reads[0], model.n_refused_reads[1], model.n_refused_open);
     if (model.n_test_mode_opnd_checks != 0)
       $display("CHECKS test_mode operands from the memory bypass %0d", model.n_test_mode_opnd_checks);
     if (model.n_test_mode_mask_checks.sum() != 0)
@@ -1628,6 +1660,9 @@
     idle(10);
     read_expect(A_CNT_WB_CONFLICT, 32'd4, "CNT_WB_CONFLICT after a bank 1 conflict");
     check_counters("after the directed cases");
+
+    // The REFUSED cases, so that sign-off's runs include them
+    check_refused();
     finish_test(300, 0, 12);
   endtask
 
@@ -2123,7 +2158,8 @@
         end
         else begin
           not_busy = axi.result[id].accept_cycle;
-          check(axi.result[id].data == 32'h2, $sformatf("BIST_STATUS %h after BIST with traffic", axi.result[id].data));
+          check(axi.result[id].data == 32'hA, $sformatf("BIST_STATUS %h after BIST with traffic%s", axi.result[id].data,
+                                                        differing_fields(A_BIST_STATUS, axi.result[id].data, 32'hA)));
           model.bist_ended(last_busy, not_busy);
         end
       end
@@ -2148,7 +2184,7 @@
                     served_from, served_from + 1, last_busy, not_busy));
     sweep_check_replay(0, served_from - 1, "F", served_from + 1, "end of BUSY");
     expect_replay_count(sweep_losers_in(served_from, NEVER), "CNT_REPLAY after the end of BUSY");
-    read_expect(A_BIST_STATUS, 32'h2, "BIST_STATUS after BIST with traffic");
+    read_expect(A_BIST_STATUS, 32'hA, "BIST_STATUS after BIST with traffic, REFUSED set");
     $display("CHECKS replay_count: START at %0d, BUSY read 1 in cycle %0d and 0 in cycle %0d after %0d polls, requests served from R = %0d",
              start, last_busy, not_busy, polls, served_from);
 
@@ -2172,6 +2208,483 @@
     finish_test(1000, 500, 300);
   endtask
 
+  // BIST_STATUS.REFUSED, case by case: each hand-written expectation is counted under its
+  // case, and the model judges every read besides
+  int unsigned    refused_checks [string];
+  string          refused_cases [$] = '{"bist_vector", "bist_mask", "force_alone", "force_and_bist",
+                                        "start_while_busy", "around_start", "start_clear", "last_busy_cycle",
+                                        "first_read", "core_reset", "axi_reset", "id"};
+
+  // Cycles from a push to the handshake edge, by clk_axi_en in the cycle of the push
+  longint         read_lead [2];
+  longint         write_lead [2];
+
+  // Requests planned by play_plan and their replays, as seen two cycles later
+  logic [NREQ-1:0] plan_replay [$];
+  logic [1:0]      plan_mask_replay [$];
+
+  // A hand check made elsewhere, such as the last poll of wait_bist, counted under its case
+  function automatic void refused_counted(string name);
+    if (!refused_checks.exists(name))
+      refused_checks[name] = 0;
+    refused_checks[name]++;
+  endfunction
+
+  function automatic void refused_check(string name, bit ok, string msg);
+    refused_counted(name);
+    check(ok, {name == "id" ? "ID" : "REFUSED", " case ", name, ": ", msg});
+  endfunction
+
+  task automatic refused_expect(string name, bit [11:0] addr, bit [31:0] expected, string what);
+    bit [31:0] data;
+    bit [1:0] resp;
+    axi_read(addr, data, resp);
+    refused_check(name, resp == RESP_OKAY && data == expected,
+                  $sformatf("%s: read %03h (%s) gave %h resp %b, expected %h%s",
+                            what, addr, register_name(addr), data, resp, expected,
+                            differing_fields(addr, data, expected)));
+  endtask
+
+  task automatic measure_leads();
+    for (int phase = 0; phase < 2; phase++) begin
+      int id;
+      while (!axi.idle())
+        step();
+      align_axi(1'(phase));
+      id = axi.push_read(A_ID, cycle);
+      axi_wait(id);
+      read_lead[phase] = axi.result[id].accept_cycle + 1 - axi.result[id].issue_cycle;
+      align_axi(1'(phase));
+      id = axi.push_write(A_CONFIG, 32'h1, 4'h1, 0, 0, cycle);
+      axi_wait(id);
+      write_lead[phase] = axi.result[id].accept_cycle + 1 - axi.result[id].issue_cycle;
+    end
+    $display("AXI leads: read %0d and %0d, write %0d and %0d cycles", read_lead[0], read_lead[1],
+             write_lead[0], write_lead[1]);
+  endtask
+
+  // The first AXI edge at or after edge e (an AXI edge ends a cycle with clk_axi_en high)
+  function automatic longint axi_edge_from(longint e);
+    if ((clk_axi_en ^ 1'((e - 1 - cycle) & 1)) != 1'b1)
+      return e + 1;
+    return e;
+  endfunction
+
+  // One request (kind 0), one mask request (1) or both (2), on a random lane and tag
+  function automatic void put_one(int kind);
+    int lane;
+    int tag;
+    int age;
+    lane = int'(rng.below(NREQ));
+    tag = int'(rng.below(128));
+    age = int'(rng.below(15));
+    if (kind != 1)
+      put_req(lane, tag, age);
+    if (kind != 0)
+      put_mreq(lane % NMASK, tag);
+  endfunction
+
+  // A START handshaked at edge start_edge (NEVER for none), requests in req_cycles of
+  // req_kinds, and reads of BIST_STATUS handshaked at read_edges. Every push comes at the
+  // lead measured for its AXI phase, so that each handshake lands on its planned edge.
+  task automatic play_plan(string what, longint start_edge, longint req_cycles [$], int req_kinds [$],
+                           longint read_edges [$], ref int ids [$]);
+    int start_id;
+    int next_read;
+    longint last;
+
+    while (!axi.idle())
+      step();
+    ids.delete();
+    plan_replay.delete();
+    plan_mask_replay.delete();
+    foreach (req_cycles[k]) begin
+      plan_replay.push_back('x);
+      plan_mask_replay.push_back('x);
+    end
+    last = start_edge == NEVER ? 0 : start_edge;
+    foreach (req_cycles[k])
+      if (req_cycles[k] + 2 > last)
+        last = req_cycles[k] + 2;
+    start_id = -1;
+    next_read = 0;
+    while (cycle < last || next_read < read_edges.size()) begin
+      if (start_edge != NEVER && start_id < 0 && cycle + write_lead[int'(clk_axi_en)] == start_edge)
+        start_id = axi.push_write(A_BIST_CTRL, 32'h1, 4'h1, 0, 0, cycle);
+      if (next_read < read_edges.size() && cycle + read_lead[int'(clk_axi_en)] == read_edges[next_read]) begin
+        check(!axi.r_busy, $sformatf("%s: read channel busy when the read for edge %0d is due", what, read_edges[next_read]));
+        ids.push_back(axi.push_read(A_BIST_STATUS, cycle));
+        next_read++;
+      end
+      foreach (req_cycles[k])
+        if (req_cycles[k] == cycle + 1)
+          put_one(req_kinds[k]);
+      step();
+      foreach (req_cycles[k]) begin
+        if (req_cycles[k] == cycle - 2) begin
+          plan_replay[k] = obs.replay;
+          plan_mask_replay[k] = obs.mask_replay;
+        end
+      end
+      if (next_read < read_edges.size() && cycle >= read_edges[next_read]) begin
+        fail($sformatf("%s: the read for edge %0d was never issued", what, read_edges[next_read]));
+        next_read++;
+      end
+    end
+    if (start_edge != NEVER) begin
+      check(start_id >= 0, $sformatf("%s: START never issued", what));
+      if (start_id >= 0) begin
+        axi_wait(start_id);
+        check(axi.result[start_id].accept_cycle + 1 == start_edge,
+              $sformatf("%s: START handshaked at edge %0d, planned for %0d", what,
+                        axi.result[start_id].accept_cycle + 1, start_edge));
+      end
+    end
+    foreach (ids[k]) begin
+      axi_wait(ids[k]);
+      check(axi.result[ids[k]].accept_cycle + 1 == read_edges[k],
+            $sformatf("%s: read handshaked at edge %0d, planned for %0d", what,
+                      axi.result[ids[k]].accept_cycle + 1, read_edges[k]));
+    end
+  endtask
+
+  // START with nothing planned around it; the next step drives cycle H
+  task automatic start_bist(string what, output longint h);
+    int id;
+    int waited;
+    while (!axi.idle())
+      step();
+    id = axi.push_write(A_BIST_CTRL, 32'h1, 4'h1, 0, 0, cycle);
+    waited = 0;
+    while (axi.result[id].accept_cycle == 0 && waited < 40) begin
+      step();
+      waited++;
+    end
+    check(axi.result[id].accept_cycle == cycle, $sformatf("%s: START handshake not seen", what));
+    h = cycle + 1;
+  endtask
+
+  // Every register reads 0 after BIST. The model learns where BUSY ended only after the
+  // requests around it have read their registers, so their operands go unjudged.
+  function automatic void forget_registers();
+    for (int t = 0; t < NTAGS; t++) begin
+      model.forget(7'(t), 1'b0);
+      model.forget(7'(t), 1'b1);
+    end
+  endfunction
+
+  // One request in every cycle from H+1240 until one is served: that request's R+1 is F.
+  // The model's replay check is left open, and it learns of F from here.
+  task automatic sweep_end_of_busy(longint h, output longint f);
+    longint first;
+    longint served;
+    longint refused_last;
+    bit order_ok;
+
+    while (cycle < h + 1240)
+      step();
+    forget_registers();
+    open_window(1'b0);
+    first = cycle + 1;
+    served = NEVER;
+    refused_last = -1;
+    order_ok = 1'b1;
+    while ((served == NEVER || cycle < served + 6) && cycle < h + 2000) begin
+      if (served == NEVER || cycle + 1 <= served + 4)
+        put_req(0, int'(rng.below(128)), 0);
+      step();
+      if (cycle - 2 >= first && obs.replay[0] === 1'b1 && stim_history[(cycle - 2) & 3].req_valid[0]) begin
+        refused_last = cycle - 2;
+        order_ok &= served == NEVER;
+      end
+      else if (cycle - 2 >= first && obs.replay[0] === 1'b0 && stim_history[(cycle - 2) & 3].req_valid[0]) begin
+        if (served == NEVER)
+          served = cycle - 2;
+      end
+    end
+    close_window(1'b0);
+    check(served != NEVER && refused_last == served - 1 && order_ok && refused_last >= first,
+          $sformatf("requests across the end of BUSY: last refused in %0d, first served in %0d", refused_last, served));
+    f = served + 1;
+    model.bist_ended(f - 1, f);
+  endtask
+
+  // axi_rst_n low for its minimum length, from an AXI edge, with no transfer in flight
+  task automatic axi_reset_shortest();
+    while (!axi.idle())
+      step();
+    align_axi(1'b1);
+    axi_rst_n_next = 1'b0;
+    step();
+    run(AXI_RESET_CYCLES - 1);
+    align_axi(1'b1);
+    axi_rst_n_next = 1'b1;
+    step();
+  endtask
+
+  // FORCE_REPLAY in force with BIST idle: vector and mask requests are all replayed
+  task automatic force_alone_traffic();
+    set_force_replay(1'b1);
+    repeat (20) begin
+      void'(put_losers(int'(rng.below(5))));
+      put_mreq(0, int'(rng.below(128)));
+      put_mreq(1, int'(rng.below(128)));
+      step();
+    end
+    idle(6);
+    set_force_replay(1'b0);
+  endtask
+
+  task automatic check_refused();
+    longint h;
+    longint f;
+    longint busy_cycles;
+    longint r;
+    longint g;
+    int ids [$];
+    int kinds [$];
+    longint cycles [$];
+    longint edges [$];
+    string line;
+
+    idle(10);
+    measure_leads();
+
+    // ID, and BIST_STATUS before any BIST
+    for (int k = 0; k < 3; k++)
+      refused_expect("id", A_ID, 32'h5052_4602, "ID with revision 0x02");
+    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS before any BIST");
+
+    // FORCE_REPLAY alone before any BIST, and after a run without requests
+    force_alone_traffic();
+    refused_expect("force_alone", A_BIST_STATUS, 32'h0, "FORCE_REPLAY alone before any BIST");
+
+    // START while busy, with no request in the run: neither a refusal nor a clear
+    start_bist("run without requests", h);
+    run(40);
+    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS while busy without requests");
+    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "START while busy without requests");
+    refused_expect("start_while_busy", A_BIST_STATUS, 32'h1, "after a START while busy, no request");
+    wait_bist(32'h2);
+    refused_counted("start_while_busy");
+    force_alone_traffic();
+    refused_expect("force_alone", A_BIST_STATUS, 32'h2, "FORCE_REPLAY alone after a run without requests");
+
+    // Vector requests alone. One request in R and a read at edge R+3, the first that can
+    // see the flag, after a read that can't; more requests; then F from the end of BUSY.
+    start_bist("vector requests", h);
+    run(30);
+    g = axi_edge_from(cycle + 30);
+    cycles = '{g - 3};
+    kinds = '{0};
+    edges = '{g - 10, g};
+    play_plan("first read", NEVER, cycles, kinds, edges, ids);
+    refused_check("first_read", axi.result[ids[0]].data == 32'h1,
+                  $sformatf("read at edge R-7 gave %h, expected 1", axi.result[ids[0]].data));
+    refused_check("first_read", axi.result[ids[1]].data == 32'h9,
+                  $sformatf("read at edge R+3 gave %h, expected 9", axi.result[ids[1]].data));
+    refused_check("bist_vector", plan_replay[0] != '0 && !$isunknown(plan_replay[0]),
+                  $sformatf("the request of R was not refused (replay %b)", plan_replay[0]));
+    repeat (4) begin
+      void'(put_losers(int'(rng.below(5))));
+      step();
+    end
+    idle(6);
+    refused_expect("bist_vector", A_BIST_STATUS, 32'h9, "after vector requests while busy");
+    sweep_end_of_busy(h, f);
+    busy_cycles = f - h;
+    refused_expect("bist_vector", A_BIST_STATUS, 32'hA, "after BIST with vector requests");
+
+    // Mask requests alone, after a START whose clear a read at edge H+2 can't see yet. One
+    // mask request in R and a read at edge R+2, where the flag is set and not yet seen.
+    g = axi_edge_from(cycle + 30);
+    cycles = '{};
+    kinds = '{};
+    edges = '{g + 2};
+    play_plan("START clear", g, cycles, kinds, edges, ids);
+    refused_check("start_clear", axi.result[ids[0]].data == 32'hA,
+                  $sformatf("read at edge H+2 gave %h, expected A from the run before", axi.result[ids[0]].data));
+    h = g;
+    refused_expect("start_clear", A_BIST_STATUS, 32'h1, "after START, REFUSED cleared");
+    g = axi_edge_from(cycle + 30);
+    cycles = '{g - 2};
+    kinds = '{1};
+    edges = '{g, g + 10};
+    play_plan("read at the edge of the set", NEVER, cycles, kinds, edges, ids);
+    refused_check("bist_mask", axi.result[ids[0]].data == 32'h1,
+                  $sformatf("read at edge R+2 gave %h, expected 1", axi.result[ids[0]].data));
+    refused_check("bist_mask", axi.result[ids[1]].data == 32'h9,
+                  $sformatf("read at edge R+12 gave %h, expected 9", axi.result[ids[1]].data));
+    refused_check("bist_mask", plan_mask_replay[0] !== 2'b00 && !$isunknown(plan_mask_replay[0]),
+                  $sformatf("the mask request of R was not refused (mask_replay %b)", plan_mask_replay[0]));
+    repeat (4) begin
+      put_mreq(0, int'(rng.below(128)));
+      put_mreq(1, int'(rng.below(128)));
+      step();
+    end
+    idle(6);
+    refused_expect("bist_mask", A_BIST_STATUS, 32'h9, "after mask requests while busy");
+    wait_bist(32'hA);
+    refused_counted("bist_mask");
+
+    // Both refusals at once: FORCE_REPLAY set while BUSY is high. A read at H+4 is the
+    // first to see the clear. Then a START while busy, which keeps the flag, and an AXI
+    // reset in mid-traffic, which keeps it too.
+    g = axi_edge_from(cycle + 30);
+    cycles = '{};
+    kinds = '{};
+    edges = '{g + 4};
+    play_plan("START clear at H+4", g, cycles, kinds, edges, ids);
+    refused_check("start_clear", axi.result[ids[0]].data == 32'h1,
+                  $sformatf("read at edge H+4 gave %h, expected 1", axi.result[ids[0]].data));
+    run(20);
+    set_force_replay(1'b1);
+    repeat (4) begin
+      void'(put_losers(int'(rng.below(5))));
+      put_mreq(0, int'(rng.below(128)));
+      step();
+    end
+    idle(6);
+    refused_expect("force_and_bist", A_BIST_STATUS, 32'h9, "after requests refused by both");
+    set_force_replay(1'b0);
+    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "START while busy with REFUSED set");
+    refused_expect("start_while_busy", A_BIST_STATUS, 32'h9, "after a START while busy, REFUSED kept");
+    traffic = TRAFFIC_RANDOM;
+    run(50);
+    axi_reset_shortest();
+    run(10);
+    refused_expect("axi_reset", A_BIST_STATUS, 32'h9, "after an AXI reset while busy");
+    read_expect(A_CONFIG, 32'h1, "CONFIG after the AXI reset");
+    idle(6);
+    wait_bist(32'hA);
+    refused_counted("force_and_bist");
+
+    // One request in H, H+1 or H+2, then one mask request in H or H+1: the one in H is
+    // served and the flag from the run before is cleared
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = 0; offset < 3 - kind; offset++) begin
+        start_bist($sformatf("request in H+%0d", offset), h);
+        repeat (offset)
+          step();
+        put_one(kind);
+        step();
+        run(2);
+        if (kind == 0)
+          refused_check("around_start", (obs.replay != '0) == (offset != 0) && !$isunknown(obs.replay),
+                        $sformatf("request in H+%0d: replay %b", offset, obs.replay));
+        else
+          refused_check("around_start", (obs.mask_replay != '0) == (offset != 0) && !$isunknown(obs.mask_replay),
+                        $sformatf("mask request in H+%0d: mask_replay %b", offset, obs.mask_replay));
+        idle(6);
+        read_expect(A_BIST_STATUS, offset == 0 ? 32'h1 : 32'h9, $sformatf("busy after a request in H+%0d", offset));
+        wait_bist(offset == 0 ? 32'h2 : 32'hA);
+        refused_counted("around_start");
+      end
+    end
+
+    // One request of R = F-1 alone: served, so the first read with DONE has the flag clear
+    g = axi_edge_from(cycle + 30);
+    r = g + busy_cycles - 1;
+    cycles = '{r};
+    kinds = '{2};
+    edges = '{axi_edge_from(r + 2)};
+    forget_registers();
+    open_window(1'b0);
+    play_plan("first cycle after BUSY", g, cycles, kinds, edges, ids);
+    close_window(1'b0);
+    f = r + 1;
+    refused_check("last_busy_cycle", plan_replay[0] == '0 && plan_mask_replay[0] == '0,
+                  $sformatf("replay %b and mask_replay %b for R = F-1, expected served", plan_replay[0], plan_mask_replay[0]));
+    model.bist_ended(f - 1, f);
+    refused_check("last_busy_cycle", axi.result[ids[0]].data == 32'h2,
+                  $sformatf("read at edge F+%0d, the first with DONE, gave %h, expected 2", edges[0] - f,
+                            axi.result[ids[0]].data));
+    refused_check("last_busy_cycle", judge_again(ids[0], "first read with DONE"), "the model disagrees");
+
+    // One request of R = F-2, refused in the last busy cycle F-1 (F - H as measured above),
+    // one of R = F-1 served as a probe, and the first read that can return DONE
+    g = axi_edge_from(cycle + 30);
+    r = g + busy_cycles - 2;
+    cycles = '{r, r + 1};
+    kinds = '{0, 0};
+    edges = '{axi_edge_from(r + 3) - 10, axi_edge_from(r + 3)};
+    forget_registers();
+    open_window(1'b0);
+    play_plan("last busy cycle", g, cycles, kinds, edges, ids);
+    close_window(1'b0);
+    h = g;
+    f = r + 2;
+    refused_check("last_busy_cycle", plan_replay[0] != '0 && plan_replay[1] == '0 &&
+                  !$isunknown({plan_replay[0], plan_replay[1]}),
+                  $sformatf("replay %b for R = H+%0d and %b for R = H+%0d, expected refused and then served",
+                            plan_replay[0], r - h, plan_replay[1], r + 1 - h));
+    model.bist_ended(f - 1, f);
+    refused_check("last_busy_cycle", axi.result[ids[0]].data == 32'h1,
+                  $sformatf("read at edge F-%0d gave %h, expected 1", f - edges[0], axi.result[ids[0]].data));
+    refused_check("last_busy_cycle", axi.result[ids[1]].data == 32'hA,
+                  $sformatf("read at edge F+%0d, the first with DONE, gave %h, expected A", edges[1] - f,
+                            axi.result[ids[1]].data));
+    refused_check("last_busy_cycle", judge_again(ids[0], "read before DONE") && judge_again(ids[1], "first read with DONE"),
+                  "the model disagrees");
+    refused_expect("last_busy_cycle", A_BIST_STATUS, 32'hA, "after BIST with one request in F-2");
+
+    // Resets with the flag set and DONE, in mid-traffic: the AXI reset leaves it and the
+    // core reset clears it; then a core reset while BUSY is high, after a START in
+    // mid-traffic whose reads the model judges
+    init_registers();
+    traffic = TRAFFIC_RANDOM;
+    run(50);
+    axi_reset_shortest();
+    run(10);
+    refused_expect("axi_reset", A_BIST_STATUS, 32'hA, "after an AXI reset with DONE");
+    run(20);
+    core_reset_shortest();
+    run(10);
+    refused_expect("core_reset", A_BIST_STATUS, 32'h0, "after a core reset with DONE");
+    init_registers();
+    traffic = TRAFFIC_RANDOM;
+    axi_background = 30;
+    background_writes = 0;
+    run(50);
+    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "START in mid-traffic");
+    axi_background = 30;
+    traffic = TRAFFIC_RANDOM;
+    run(150);
+    idle(6);
+    read_expect(A_BIST_STATUS, 32'h9, "before a core reset while busy");
+    traffic = TRAFFIC_RANDOM;
+    run(10);
+    core_reset_shortest();
+    run(10);
+    refused_expect("core_reset", A_BIST_STATUS, 32'h0, "after a core reset while busy");
+    refused_expect("core_reset", A_STATUS, 32'h1, "STATUS after a core reset while busy");
+    traffic = TRAFFIC_NONE;
+    init_registers();
+    traffic = TRAFFIC_RANDOM;
+    run(200);
+    idle(10);
+    check_counters("after the REFUSED cases");
+
+    line = "CHECKS refused cases:";
+    foreach (refused_cases[k]) begin
+      int unsigned n;
+      n = refused_checks.exists(refused_cases[k]) ? refused_checks[refused_cases[k]] : 0;
+      line = {line, $sformatf(" %s %0d", refused_cases[k], n)};
+      check(n != 0, $sformatf("no check of the REFUSED case %s", refused_cases[k]));
+    end
+    $display("%s", line);
+    $display("CHECKS refused model: BIST_STATUS reads judged with REFUSED 0 %0d, with REFUSED 1 %0d, left open by REFUSED %0d; BUSY from H+2 to F = H+%0d",
+             model.n_refused_reads[0], model.n_refused_reads[1], model.n_refused_open, busy_cycles);
+    check(model.n_refused_reads[0] >= 10 && model.n_refused_reads[1] >= 10, "too few reads of REFUSED judged by the model");
+  endtask
+
+  task automatic test_refused();
+    power_up();
+    init_registers();
+    check_refused();
+    finish_test(500, 200, 60);
+  endtask
+
   // Register map and AXI4-Lite protocol
   task automatic test_axi();
     bit [11:0] unmapped [7];
@@ -2399,8 +2912,10 @@
         run(gap);
     end
     check(!status[0], "BIST did not finish");
-    check(status == expected, $sformatf("BIST_STATUS %h after BIST, expected %h", status, expected));
+    check(status == expected, $sformatf("BIST_STATUS %h after BIST, expected %h%s", status, expected,
+                                        differing_fields(A_BIST_STATUS, status, expected)));
     model.bist_ended(last_busy, axi.result[id].accept_cycle, expected);
+    void'(judge_again(id, "last BIST_STATUS poll"));
     $display("BIST finished after %0d polls, cycle %0d", polls, cycle);
   endtask
 
@@ -2467,7 +2982,7 @@
     check(obs.opnd[3] === old_value, "request of cycle H lost the value of its register");
     check(obs.mask_opnd[0] === mask_value, "mask request of cycle H missed the write-back tagged in H+1");
 
-    wait_bist();
+    wait_bist(32'hA);
     read_expect(A_CNT_WB_DROP, 32'd2, "CNT_WB_DROP after write-backs tagged in H+1 and H+2");
     read_expect(A_ERROR, 32'h2, "ERROR.WB_DROPPED after a drop in H+2");
     read_expect(A_CNT_REPLAY, 32'd0, "CNT_REPLAY after a refused request, which is not counted");
@@ -2498,9 +3013,9 @@
     check(model.regs.count[C_WB_DROP] - dropped_before > 50, "bench dropped too few write-backs during BIST");
     check(model.n_opnd_checks > granted_before, "no granted read around START");
     read_expect(A_STATUS, 32'h3, "STATUS during BIST");
-    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS during BIST");
+    read_expect(A_BIST_STATUS, 32'h9, "BIST_STATUS during BIST with requests refused");
     write_expect(A_BIST_CTRL, 32'h1, 4'h1, "BIST_CTRL.START while busy");
-    wait_bist();
+    wait_bist(32'hA);
     read_expect(A_STATUS, 32'h5, "STATUS after BIST");
     read_expect(A_ERROR, 32'h2 | (model.regs.error & 32'h1), "ERROR.WB_DROPPED after BIST");
     check_counters("after BIST");
@@ -2508,7 +3023,7 @@
 
     // START while busy was ignored: nothing runs now
     for (int k = 0; k < 4; k++)
-      read_expect(A_BIST_STATUS, 32'h2, "BIST_STATUS stays done");
+      read_expect(A_BIST_STATUS, 32'hA, "BIST_STATUS stays done, REFUSED set");
     write_expect(A_ERROR, 32'h2, 4'h1, "clear ERROR.WB_DROPPED");
     read_expect(A_ERROR, 32'h0 | (model.regs.error & 32'h1), "ERROR after clearing WB_DROPPED");
 
@@ -3004,7 +3519,7 @@
     end
     idle(8);
     read_expect(A_CNT_REPLAY, 32'hFFFF_FFFE, "CNT_REPLAY near its top after requests refused by BIST");
-    wait_bist();
+    wait_bist(32'hA);
     check_counters("after the counter loads");
 
     // The slice faults' unit bits were polled while BUSY was high, before and after H+655
@@ -3098,7 +3613,7 @@
     check(model.n_test_mode_mask_checks[MASK_TM_BIST_PENDING] == 6,
           $sformatf("%0d mask operands judged with BIST pending in R+4, expected 6",
                     model.n_test_mode_mask_checks[MASK_TM_BIST_PENDING]));
-    wait_bist();
+    wait_bist(32'hA);
     test_mode_next = 1'b1;
     run(4);
 
@@ -3310,6 +3825,7 @@
       "capture_mask": test_capture_mask();
       "faults": test_faults();
       "replay_count": test_replay_count();
+      "refused": test_refused();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
