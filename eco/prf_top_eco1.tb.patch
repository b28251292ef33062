--- a/tb/prf_ref_model.sv
+++ b/tb/prf_ref_model.sv
@@ -171,6 +171,8 @@
     int unsigned   n_test_mode_mask_checks [4];
     int unsigned   n_test_mode_mask_errors [4];
     int unsigned   n_replays;
+    int unsigned   n_losers_counted;
+    int unsigned   n_losers_refused;
     int unsigned   n_wb_written;
     int unsigned   n_errors;
 
@@ -236,6 +238,8 @@
         n_test_mode_mask_errors[k] = 0;
       end
       n_replays = 0;
+      n_losers_counted = 0;
+      n_losers_refused = 0;
       n_wb_written = 0;
       n_errors = 0;
     endfunction
@@ -710,6 +714,29 @@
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
@@ -717,6 +744,7 @@
       bit [NREQ-1:0] normal;
       bit [NREQ-1:0] all;
       bit ok;
+      int lost;
 
       r = int'((n - 2) & 15);
       if (ring[r].live && ring[r].accepted && ring[r].cycle == n - 2) begin
@@ -744,8 +772,9 @@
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
@@ -1788,6 +1805,373 @@
     finish_test(1500, 200, 40);
   endtask
 
+  // Replay sweeps: requests with a known number of losers in every cycle, here around a
+  // register write whose handshake H decides which of them CNT_REPLAY counts. The replay
+  // of each swept cycle R is kept as seen in R+2.
+  localparam int SWEEP_CYCLES = 1024;
+  longint         sweep_first = 0;
+  int             sweep_length = 0;
+  int             sweep_lost [SWEEP_CYCLES];
+  bit [NREQ-1:0]  sweep_valid [SWEEP_CYCLES];
+  bit [NREQ-1:0]  sweep_losers [SWEEP_CYCLES];
+  logic [NREQ-1:0] sweep_replay [SWEEP_CYCLES];
+  bit             sweep_write_backs = 1'b1;
+
+  // CNT_REPLAY as worked out here, and the losers of the swept cycles by their fate
+  int unsigned    replay_count_expected = 0;
+  int unsigned    sweep_arbitrated = 0;
+  int unsigned    sweep_refused = 0;
+  int unsigned    sweep_cycles_checked = 0;
+
+  // Stage requests of which exactly n (0 to 4) lose arbitration. In one bank two groups
+  // older than the rest are granted and n younger requests lose, each with a tag of its own
+  // or all in one group. The other lanes join the first granted group, read one of two tags
+  // of the other bank, or stay idle. Gives the lanes that lose.
+  function automatic bit [NREQ-1:0] put_losers(int n);
+    int lanes [NREQ];
+    int fill [NREQ];
+    int ages [NREQ];
+    bit [NREQ-1:0] losers;
+    int bank;
+    int row;
+    int other_row;
+    bit one_group;
+
+    // Every draw comes first, so that all simulators draw alike
+    for (int i = 0; i < NREQ; i++)
+      lanes[i] = i;
+    for (int i = NREQ - 1; i > 0; i--) begin
+      int j;
+      int swap;
+      j = int'(rng.below(i + 1));
+      swap = lanes[i];
+      lanes[i] = lanes[j];
+      lanes[j] = swap;
+    end
+    for (int i = 0; i < NREQ; i++) begin
+      fill[i] = int'(rng.below(4));
+      ages[i] = int'(rng.below(15));
+    end
+    bank = int'(rng.below(2));
+    row = int'(rng.below(64));
+    other_row = int'(rng.below(64));
+    one_group = rng.chance(40);
+
+    // Granted groups are 11 to 14 old, losers 0 to 10
+    losers = '0;
+    for (int k = 0; k < NREQ; k++) begin
+      if (k < 2) begin
+        put_req(lanes[k], {6'(row + k), 1'(bank)}, 11 + ages[k] % 4);
+      end
+      else if (k < 2 + n) begin
+        put_req(lanes[k], {6'(row + 2 + (one_group ? 0 : k - 2)), 1'(bank)}, ages[k] % 11);
+        losers[lanes[k]] = 1'b1;
+      end
+      else begin
+        case (fill[k])
+          1: put_req(lanes[k], {6'(row), 1'(bank)}, ages[k]);
+          2: put_req(lanes[k], {6'(other_row), 1'(bank ^ 1)}, ages[k]);
+          3: put_req(lanes[k], {6'(other_row + 1), 1'(bank ^ 1)}, ages[k]);
+          default: ;
+        endcase
+      end
+    end
+    return losers;
+  endfunction
+
+  function automatic void sweep_begin();
+    sweep_first = cycle + 1;
+    sweep_length = 0;
+  endfunction
+
+  function automatic void sweep_note_replay();
+    longint k;
+    k = cycle - 2 - sweep_first;
+    if (k >= 0 && k < sweep_length)
+      sweep_replay[k] = obs.replay;
+  endfunction
+
+  // One swept cycle with n losers, beside write-backs to both banks and mask traffic
+  task automatic sweep_cycle(int n);
+    bit [NREQ-1:0] losers;
+    bit [NREQ-1:0] valid;
+    bit [6:0] tags [5];
+    longint k;
+
+    losers = put_losers(n);
+    valid = stim.req_valid;
+    foreach (tags[t])
+      tags[t] = 7'(rng.below(128));
+    if (sweep_write_backs) begin
+      put_wb(0, tags[0], rng.vec());
+      put_wb(1, {tags[1][6:1], ~tags[0][0]}, rng.vec());
+      put_mwb(tags[2], rng.next64());
+    end
+    put_mreq(0, tags[3]);
+    put_mreq(1, tags[4]);
+    step();
+
+    k = cycle - sweep_first;
+    if (k >= SWEEP_CYCLES) begin
+      fail("replay sweep longer than its record");
+      return;
+    end
+    sweep_lost[k] = n;
+    sweep_valid[k] = valid;
+    sweep_losers[k] = losers;
+    sweep_length = int'(k) + 1;
+    sweep_note_replay();
+  endtask
+
+  task automatic sweep_random_cycle();
+    int n;
+    n = 1 + int'(rng.below(4));
+    sweep_cycle(n);
+  endtask
+
+  // The replays of the last two swept cycles
+  task automatic sweep_end();
+    repeat (2) begin
+      step();
+      sweep_note_replay();
+    end
+  endtask
+
+  // A register write in a sweep of one to four losers a cycle, from four cycles before it
+  // is offered to cycle H+after of its handshake H. Gives H.
+  task automatic sweep_across(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int after,
+                              string what, output longint h);
+    int id;
+    while (!axi.idle())
+      step();
+    sweep_begin();
+    repeat (4)
+      sweep_random_cycle();
+    id = axi.push_write(addr, data, strb, 0, 0, cycle);
+    while (axi.result[id].accept_cycle == 0 && sweep_length < 100)
+      sweep_random_cycle();
+    h = axi.result[id].accept_cycle + 1;
+    check(axi.result[id].accept_cycle != 0, $sformatf("%s: no handshake within the sweep", what));
+    while (cycle < h + after)
+      sweep_random_cycle();
+    sweep_end();
+    axi_wait(id);
+    check(axi.result[id].resp == RESP_OKAY, $sformatf("%s: write response %b", what, axi.result[id].resp));
+  endtask
+
+  // Losers of the swept cycles R from first to last
+  function automatic int unsigned sweep_losers_in(longint first, longint last);
+    int unsigned sum;
+    sum = 0;
+    for (int k = 0; k < sweep_length; k++)
+      if (sweep_first + k >= first && sweep_first + k <= last)
+        sum += sweep_lost[k];
+    return sum;
+  endfunction
+
+  // The replay of each swept cycle: every valid request in the refused cycles, from
+  // refused_first to refused_last, and exactly the losers in the others. Messages give each
+  // cycle from the edge named (H, the handshake, or F, the end of BUSY).
+  function automatic void sweep_check_replay(longint refused_first, longint refused_last, string edge_name,
+                                             longint edge_cycle, string what);
+    int wrong;
+    wrong = 0;
+    for (int k = 0; k < sweep_length; k++) begin
+      longint r;
+      bit refused;
+      bit [NREQ-1:0] expected;
+      r = sweep_first + k;
+      refused = r >= refused_first && r <= refused_last;
+      expected = refused ? sweep_valid[k] : sweep_losers[k];
+      if (refused)
+        sweep_refused += sweep_lost[k];
+      else
+        sweep_arbitrated += sweep_lost[k];
+      sweep_cycles_checked++;
+      tb_checks++;
+      if (sweep_replay[k] !== expected) begin
+        wrong++;
+        if (wrong <= 3)
+          fail($sformatf("%s: replay %b for the requests of cycle %0d (R = %s%s%0d), expected %b with %0d losers%s",
+                         what, sweep_replay[k], r, edge_name, r >= edge_cycle ? "+" : "", r - edge_cycle,
+                         expected, sweep_lost[k], refused ? ", refused" : ""));
+      end
+    end
+  endfunction
+
+  // CNT_REPLAY by hand once the last count has landed, and by the model at the same read
+  task automatic expect_replay_count(int unsigned added, string what);
+    replay_count_expected += added;
+    idle(8);
+    read_expect(A_CNT_REPLAY, replay_count_expected, what);
+  endtask
+
+  // CNT_REPLAY against requests that lose arbitration, refused or not. Each case sweeps
+  // losers across the edge cycles of one register write, then reads the counter.
+  task automatic check_replay_count();
+    longint h;
+    longint start;
+    longint last_busy;
+    longint not_busy;
+    longint served_from;
+    int id;
+    int n;
+    int polls;
+    int unsigned counted_before;
+    int unsigned refused_before;
+    int unsigned arbitrated_before;
+    int unsigned hand_refused_before;
+
+    idle(10);
+    while (!axi.idle())
+      step();
+    write_expect(A_CONFIG, 32'h1, 4'h1, "replay count: CONFIG <= CNT_EN");
+    write_expect(A_CNT_REPLAY, 32'h0, 4'h1, "replay count: clear CNT_REPLAY");
+    replay_count_expected = 0;
+    idle(4);
+    read_expect(A_CNT_REPLAY, 32'h0, "CNT_REPLAY cleared");
+    counted_before = model.n_losers_counted;
+    refused_before = model.n_losers_refused;
+    arbitrated_before = sweep_arbitrated;
+    hand_refused_before = sweep_refused;
+
+    // Lost arbitrations mid-traffic, none to four a cycle, while the model judges
+    // background reads of every register
+    axi_background = 40;
+    background_writes = 0;
+    sweep_begin();
+    repeat (300) begin
+      n = int'(rng.below(5));
+      sweep_cycle(n);
+    end
+    sweep_end();
+    axi_background = 0;
+    sweep_check_replay(0, -1, "start", sweep_first, "arbitration mid-traffic");
+    expect_replay_count(sweep_losers_in(0, NEVER), "CNT_REPLAY after lost arbitrations mid-traffic");
+
+    // FORCE_REPLAY set at H: a loser of R = H-1 is counted, none from R = H on
+    sweep_across(A_CONFIG, 32'h3, 4'h1, 6, "FORCE_REPLAY set", h);
+    sweep_check_replay(h, NEVER, "H", h, "FORCE_REPLAY set");
+    expect_replay_count(sweep_losers_in(0, h - 1), "CNT_REPLAY after FORCE_REPLAY was set at H");
+    sweep_begin();
+    repeat (40)
+      sweep_random_cycle();
+    sweep_end();
+    sweep_check_replay(0, NEVER, "start", sweep_first, "FORCE_REPLAY in force");
+    expect_replay_count(0, "CNT_REPLAY while FORCE_REPLAY is in force");
+
+    // FORCE_REPLAY cleared at H: R = H-1 is still refused, R = H counted
+    sweep_across(A_CONFIG, 32'h1, 4'h1, 6, "FORCE_REPLAY cleared", h);
+    sweep_check_replay(0, h - 1, "H", h, "FORCE_REPLAY cleared");
+    expect_replay_count(sweep_losers_in(h, NEVER), "CNT_REPLAY after FORCE_REPLAY was cleared at H");
+
+    // CNT_EN off at H: the core has it from H+1, so R = H-3 is the last cycle counted
+    sweep_across(A_CONFIG, 32'h0, 4'h1, 6, "CNT_EN off", h);
+    sweep_check_replay(0, -1, "H", h, "CNT_EN off");
+    expect_replay_count(sweep_losers_in(0, h - 3), "CNT_REPLAY after CNT_EN was turned off at H");
+    sweep_begin();
+    repeat (40)
+      sweep_random_cycle();
+    sweep_end();
+    sweep_check_replay(0, -1, "start", sweep_first, "CNT_EN off");
+    expect_replay_count(0, "CNT_REPLAY while CNT_EN is off");
+
+    // CNT_EN on at H: R = H-2 is the first cycle counted
+    sweep_across(A_CONFIG, 32'h1, 4'h1, 6, "CNT_EN on", h);
+    sweep_check_replay(0, -1, "H", h, "CNT_EN on");
+    expect_replay_count(sweep_losers_in(h - 2, NEVER), "CNT_REPLAY after CNT_EN was turned on at H");
+
+    // A clear at H lands at the end of H+1, the edge that adds the count of R = H-2, and wins
+    sweep_across(A_CNT_REPLAY, 32'(rng.next64()), 4'h2, 6, "clear of CNT_REPLAY", h);
+    sweep_check_replay(0, -1, "H", h, "clear of CNT_REPLAY");
+    replay_count_expected = 0;
+    expect_replay_count(sweep_losers_in(h - 1, NEVER), "CNT_REPLAY after a clear at H against the count of R = H-2");
+
+    // START at H: BUSY from H+2, so a loser of R = H is counted and none from R = H+1 on
+    sweep_across(A_BIST_CTRL, 32'h1, 4'h1, 30, "BIST START", h);
+    start = h;
+    sweep_check_replay(h + 1, NEVER, "H", h, "BIST START");
+    expect_replay_count(sweep_losers_in(0, h), "CNT_REPLAY after START at H");
+    read_expect(A_STATUS, 32'h3, "STATUS while BIST runs");
+
+    // End of BUSY at edge F: requests are served again from R = F-1. The model learns of F
+    // only from the polls below, after the requests around it have read their registers, and
+    // every register reads 0 after BIST, so their operands go unjudged. There are no
+    // write-backs in this sweep, since the model can't tell which are dropped.
+    while (cycle < start + 1200)
+      step();
+    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS before the sweep over the end of BUSY", 32'h1);
+    for (int t = 0; t < NTAGS; t++) begin
+      model.forget(7'(t), 1'b0);
+      model.forget(7'(t), 1'b1);
+    end
+    sweep_write_backs = 1'b0;
+    open_window(1'b0);
+    sweep_begin();
+    last_busy = cycle;
+    not_busy = 0;
+    polls = 0;
+    id = axi.push_read(A_BIST_STATUS, cycle);
+    while (not_busy == 0 && sweep_length < SWEEP_CYCLES - 20) begin
+      sweep_random_cycle();
+      if (axi.done(id)) begin
+        polls++;
+        check(axi.result[id].resp == RESP_OKAY, "BIST_STATUS poll response");
+        if (axi.result[id].data[0]) begin
+          last_busy = axi.result[id].accept_cycle;
+          id = axi.push_read(A_BIST_STATUS, cycle);
+        end
+        else begin
+          not_busy = axi.result[id].accept_cycle;
+          check(axi.result[id].data == 32'h2, $sformatf("BIST_STATUS %h after BIST with traffic", axi.result[id].data));
+          model.bist_ended(last_busy, not_busy);
+        end
+      end
+    end
+    check(not_busy != 0, "BUSY did not fall within the sweep");
+    repeat (8)
+      sweep_random_cycle();
+    close_window(1'b0);
+    sweep_end();
+    sweep_write_backs = 1'b1;
+
+    // The first cycle served gives F, which must lie between the last poll that read BUSY
+    // and the first that did not
+    served_from = NEVER;
+    for (int k = sweep_length - 1; k >= 0; k--)
+      if (sweep_replay[k] !== sweep_valid[k])
+        served_from = sweep_first + k;
+    check(served_from != NEVER && served_from > sweep_first,
+          "the sweep over the end of BUSY did not see refused requests and then served ones");
+    check(last_busy <= served_from && served_from < not_busy,
+          $sformatf("requests served from R = %0d (F = %0d), but BUSY read 1 in cycle %0d and 0 in cycle %0d",
+                    served_from, served_from + 1, last_busy, not_busy));
+    sweep_check_replay(0, served_from - 1, "F", served_from + 1, "end of BUSY");
+    expect_replay_count(sweep_losers_in(served_from, NEVER), "CNT_REPLAY after the end of BUSY");
+    read_expect(A_BIST_STATUS, 32'h2, "BIST_STATUS after BIST with traffic");
+    $display("CHECKS replay_count: START at %0d, BUSY read 1 in cycle %0d and 0 in cycle %0d after %0d polls, requests served from R = %0d",
+             start, last_busy, not_busy, polls, served_from);
+
+    // The model saw the same losers, counted and refused, as this bench
+    check(model.n_losers_counted - counted_before == sweep_arbitrated - arbitrated_before &&
+          model.n_losers_refused - refused_before == sweep_refused - hand_refused_before,
+          $sformatf("the model counted %0d losers and refused %0d, the bench %0d and %0d",
+                    model.n_losers_counted - counted_before, model.n_losers_refused - refused_before,
+                    sweep_arbitrated - arbitrated_before, sweep_refused - hand_refused_before));
+    check(sweep_refused - hand_refused_before > 100 && sweep_arbitrated - arbitrated_before > 500,
+          "too few losers swept");
+    $display("CHECKS replay_count: %0d swept cycles, %0d losers arbitrated, %0d refused, CNT_REPLAY read %0d",
+             sweep_cycles_checked, sweep_arbitrated - arbitrated_before, sweep_refused - hand_refused_before,
+             replay_count_expected);
+  endtask
+
+  task automatic test_replay_count();
+    power_up();
+    init_registers();
+    check_replay_count();
+    finish_test(1000, 500, 300);
+  endtask
+
   // Register map and AXI4-Lite protocol
   task automatic test_axi();
     bit [11:0] unmapped [7];
@@ -1986,6 +2370,9 @@
     axi.stall_percent = 0;
     read_expect(A_STATUS, 32'h1, "STATUS at the end");
     check_counters("at the end of the AXI test");
+
+    // The replay count's checks, so that sign-off's runs include them
+    check_replay_count();
     finish_test(20, 20, 120);
   endtask
 
@@ -2083,7 +2470,7 @@
     wait_bist();
     read_expect(A_CNT_WB_DROP, 32'd2, "CNT_WB_DROP after write-backs tagged in H+1 and H+2");
     read_expect(A_ERROR, 32'h2, "ERROR.WB_DROPPED after a drop in H+2");
-    read_expect(A_CNT_REPLAY, 32'd1, "CNT_REPLAY after one refused request");
+    read_expect(A_CNT_REPLAY, 32'd0, "CNT_REPLAY after a refused request, which is not counted");
     read_all_registers();
   endtask
 
@@ -2547,6 +2934,38 @@
     idle(8);
     read_expect(A_CNT_REPLAY, 32'hFFFF_FFFF, "CNT_REPLAY saturated by four replays from FFFFFFFD");
 
+    // Lost arbitrations at the top: three in one cycle from FFFFFFFD, then more
+    load_counter(C_REPLAY, 32'hFFFF_FFFD);
+    void'(put_losers(3));
+    step();
+    idle(8);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFF, "CNT_REPLAY saturated by three lost arbitrations from FFFFFFFD");
+    repeat (3) begin
+      void'(put_losers(4));
+      step();
+    end
+    idle(8);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFF, "CNT_REPLAY stays at its top");
+
+    // Refused by FORCE_REPLAY near the top, then counted up to it again
+    load_counter(C_REPLAY, 32'hFFFF_FFFC);
+    set_force_replay(1'b1);
+    repeat (4) begin
+      void'(put_losers(4));
+      step();
+    end
+    idle(8);
+    set_force_replay(1'b0);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFC, "CNT_REPLAY near its top after requests refused by FORCE_REPLAY");
+    void'(put_losers(2));
+    step();
+    idle(8);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFE, "CNT_REPLAY counts two lost arbitrations after FORCE_REPLAY");
+    void'(put_losers(4));
+    step();
+    idle(8);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFF, "CNT_REPLAY saturated by four lost arbitrations from FFFFFFFE");
+
     load_counter(C_WB_CONFLICT, 32'h0FFF_FFFF);
     put_wb(0, 10, rng.vec());
     put_wb(1, 12, rng.vec());
@@ -2576,6 +2995,15 @@
     step();
     idle(8);
     read_expect(A_CNT_WB_DROP, 32'hFFFF_FFFF, "CNT_WB_DROP saturated by three drops from FFFFFFFE");
+
+    // Refused while BIST is busy near the top of CNT_REPLAY
+    load_counter(C_REPLAY, 32'hFFFF_FFFE);
+    repeat (4) begin
+      void'(put_losers(4));
+      step();
+    end
+    idle(8);
+    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFE, "CNT_REPLAY near its top after requests refused by BIST");
     wait_bist();
     check_counters("after the counter loads");
 
@@ -2881,6 +3309,7 @@
       "capture": test_capture();
       "capture_mask": test_capture_mask();
       "faults": test_faults();
+      "replay_count": test_replay_count();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
