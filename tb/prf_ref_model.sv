// Reference model and scoreboard of the register file, at the pins
package prf_ref_pkg;

  import prf_tb_pkg::*;

  // The memory bypass of test mode depends on which stage writes the SRAM
  localparam int DEPTH = prf_pkg::BYPASS_DEPTH;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  // A slice's unit bit of BIST_STATUS reads 1 from H+655 (interface specification, BIST),
  // that is 653 cycles after BUSY rises in H+2
  localparam longint UNIT_BITS_AFTER = 653;

  // What the model keeps of one core cycle
  typedef struct {
    longint                  cycle;
    bit                      live;
    bit                      accepted;

    // vector requests
    bit [NREQ-1:0]           valid;
    bit [NREQ-1:0][6:0]      tag;
    bit [NREQ-1:0][3:0]      age;
    bit [NREQ-1:0]           granted;
    replay_mode_e            mode;
    bit                      replay_seen;
    bit [NREQ-1:0]           replay;
    bit [NREQ-1:0][VW-1:0]   value;
    bit [NREQ-1:0]           known;

    // mask requests
    bit [NMASK-1:0]          mvalid;
    bit [NMASK-1:0][6:0]     mtag;
    bit                      mreplay_seen;
    bit [NMASK-1:0]          mreplay;
    bit [NMASK-1:0][MW-1:0]  mvalue;
    bit [NMASK-1:0]          mknown;

    // write-back tags of this cycle, data in the next
    bit [NWB-1:0]            wb_write;
    bit [NWB-1:0]            wb_unsure;
    bit [NWB-1:0][6:0]       wb_tag;
    bit                      mwb_write;
    bit                      mwb_unsure;
    bit [6:0]                mwb_tag;
  } prf_slot_t;

  // A change of a core register that lands at the end of a given cycle
  typedef enum int {
    ADD_COUNT,
    CLEAR_COUNT,
    LOAD_COUNT,
    SET_ERROR,
    CLEAR_ERROR
  } effect_e;

  // Source of a mask operand in test mode
  typedef enum int {
    MASK_TM_UNKNOWN,
    MASK_TM_READ_REGISTER,
    MASK_TM_BYPASS,
    MASK_TM_BIST_PENDING
  } mask_tm_e;

  typedef struct {
    longint                  cycle;
    effect_e                 kind;
    int                      index;
    int unsigned             value;
  } effect_t;

  // Core registers as they read during one cycle
  typedef struct packed {
    bit [3:0][31:0]          count;
    bit [1:0]                error;
  } core_regs_t;

  // Counter order in the register map
  localparam int C_REPLAY = 0;
  localparam int C_CONFLICT = 1;
  localparam int C_WB_CONFLICT = 2;
  localparam int C_WB_DROP = 3;

  class prf_ref_model;

    // Architectural state
    bit [VW-1:0]   vreg [NTAGS];
    bit            vknown [NTAGS];
    bit [MW-1:0]   mreg [NTAGS];
    bit            mknown [NTAGS];

    prf_slot_t     ring [16];

    // Tie order of each bank, front first, and the arbitration replays at age 15 of each
    // bank's requests in each slot since that slot's last grant at 15 in the bank
    int            tie_order [2][NREQ];
    int            top_age_replays [2][NREQ];
    int unsigned   n_top_age_replays;
    int            most_top_age_replays;

    // Set by the testbench where the specification leaves the outcome open
    bit            replay_either;
    bit            wb_either;

    // test_mode as driven in each cycle
    bit            test_mode;
    bit            test_mode_old;
    longint        test_mode_from;

    // The write of each bank by data cycle W, bus 0 winning a conflict
    longint        bank_write_cycle [16];
    bit [1:0]      bank_write_valid [16];
    bit [1:0]      bank_write_unsure [16];
    bit [1:0][6:0] bank_write_tag [16];
    bit [1:0][VW-1:0] bank_write_data [16];

    // The mask write-back data pins in each cycle, and the mask write of each data cycle
    longint        mask_pin_cycle [16];
    bit [MW-1:0]   mask_pin_data [16];
    bit            mask_write_valid [16];
    bit            mask_write_unsure [16];
    bit [6:0]      mask_write_tag [16];

    // After a scan shift CONFIG and the core registers hold shifted values until reset
    bit            config_unknown;
    bit            regs_unknown;

    // Core reset: nothing is taken until ready has been seen low and then high
    bit            in_reset;
    // A scan shift was seen and the core reset that must follow it has not come yet. In the
    // netlists ``ready`` is a scan cell and toggles with the shifted data, so it can't end
    // the model's reset before then.
    bit            shift_pending;
    bit            ready_seen_low;

    // CONFIG: the AXI copy changes at the write's handshake H, the core's copy from H+1
    bit [1:0]      config_axi;
    bit [1:0]      config_axi_old;
    longint        config_axi_from;
    bit [1:0]      config_core;
    bit [1:0]      config_core_old;
    longint        config_core_from;

    // BIST: busy from busy_from; its end lies after end_after and at or before busy_until
    longint        busy_from;
    longint        busy_until;
    longint        end_after;
    bit            done_before;
    bit [31:0]     bist_result;
    bit [31:0]     result_before;
    // Slices whose march the testbench expects to fail (a planted fault); their unit bits read
    // 1 from UNIT_BITS_AFTER cycles after BUSY rises, while BUSY is still high
    bit [3:0]      failing_slices;
    // BIST_STATUS reads judged while BUSY was high and some slice was to fail: before its
    // unit bit shows, and after
    int            n_unit_reads_before;
    int            n_unit_reads_after;

    // Core registers
    core_regs_t    regs;
    core_regs_t    history [64];
    effect_t       effects [$];

    // Check statistics
    int unsigned   n_replay_checks;
    int unsigned   n_mask_replay_checks;
    int unsigned   n_opnd_checks;
    int unsigned   n_mask_opnd_checks;
    int unsigned   n_opnd_unknown;
    int unsigned   n_test_mode_opnd_checks;
    int unsigned   n_test_mode_mask_checks [4];
    int unsigned   n_test_mode_mask_errors [4];
    int unsigned   n_replays;
    int unsigned   n_wb_written;
    int unsigned   n_errors;

    function new();
      foreach (vreg[t]) begin
        vreg[t] = '0;
        vknown[t] = 1'b0;
        mreg[t] = '0;
        mknown[t] = 1'b0;
      end
      foreach (ring[k]) begin
        ring[k] = '{mode: REPLAY_NONE, default: '0};
        ring[k].cycle = -1;
      end
      foreach (history[k])
        history[k] = '0;
      reset_tie_order();
      n_top_age_replays = 0;
      most_top_age_replays = 0;
      foreach (bank_write_cycle[k]) begin
        bank_write_cycle[k] = -1;
        bank_write_valid[k] = '0;
        bank_write_unsure[k] = '0;
        bank_write_tag[k] = '0;
        bank_write_data[k] = '0;
        mask_pin_cycle[k] = -1;
        mask_pin_data[k] = '0;
        mask_write_valid[k] = 1'b0;
        mask_write_unsure[k] = 1'b0;
        mask_write_tag[k] = '0;
      end
      config_unknown = 1'b0;
      regs_unknown = 1'b0;
      test_mode = 1'b0;
      test_mode_old = 1'b0;
      test_mode_from = 0;
      replay_either = 1'b0;
      wb_either = 1'b0;
      in_reset = 1'b1;
      ready_seen_low = 1'b0;
      config_axi = 2'b01;
      config_axi_old = 2'b01;
      config_axi_from = 0;
      config_core = 2'b01;
      config_core_old = 2'b01;
      config_core_from = 0;
      busy_from = NEVER;
      busy_until = NEVER;
      end_after = NEVER;
      done_before = 1'b0;
      bist_result = 32'h2;
      result_before = 32'h2;
      failing_slices = '0;
      regs = '0;
      n_replay_checks = 0;
      n_mask_replay_checks = 0;
      n_opnd_checks = 0;
      n_mask_opnd_checks = 0;
      n_opnd_unknown = 0;
      n_test_mode_opnd_checks = 0;
      foreach (n_test_mode_mask_checks[k]) begin
        n_test_mode_mask_checks[k] = 0;
        n_test_mode_mask_errors[k] = 0;
      end
      n_replays = 0;
      n_wb_written = 0;
      n_errors = 0;
    endfunction

    function void error(string msg);
      n_errors++;
      if (n_errors <= 20)
        $display("BENCH ERROR %s", msg);
    endfunction

    // Grant rule
    //
    // A group is the set of valid requests with one tag. It takes the age and
    // the slot of its oldest member, equal ages going by its bank's tie order.
    // Each bank grants its two best groups: older first, then earlier in the
    // bank's tie order.
    static function bit [NREQ-1:0] grant(bit [NREQ-1:0] valid,
                                          bit [NREQ-1:0][6:0] tag,
                                          bit [NREQ-1:0][3:0] age,
                                          int order [2][NREQ]);
      int eldest [NREQ];
      int place [2][NREQ];
      bit [NREQ-1:0] granted;
      bit [NREQ-1:0] is_eldest;

      for (int b = 0; b < 2; b++)
        foreach (order[b][p])
          place[b][order[b][p]] = p;
      granted = '0;
      is_eldest = '0;
      for (int i = 0; i < NREQ; i++) begin
        int b;
        b = int'(tag[i][0]);
        eldest[i] = i;
        if (valid[i]) begin
          for (int j = 0; j < NREQ; j++) begin
            if (valid[j] && tag[j] == tag[i]) begin
              if (age[j] > age[eldest[i]] || (age[j] == age[eldest[i]] && place[b][j] < place[b][eldest[i]]))
                eldest[i] = j;
            end
          end
          is_eldest[eldest[i]] = 1'b1;
        end
      end

      for (int i = 0; i < NREQ; i++) begin
        int better;
        int l;
        int b;
        if (!valid[i])
          continue;
        l = eldest[i];
        b = int'(tag[l][0]);
        better = 0;
        for (int m = 0; m < NREQ; m++) begin
          if (is_eldest[m] && m != l && tag[m][0] == tag[l][0]) begin
            if (age[m] > age[l] || (age[m] == age[l] && place[b][m] < place[b][l]))
              better++;
          end
        end
        granted[i] = (better < 2);
      end
      return granted;
    endfunction

    function void reset_tie_order();
      for (int b = 0; b < 2; b++) begin
        foreach (tie_order[b][p]) begin
          tie_order[b][p] = p;
          top_age_replays[b][p] = 0;
        end
      end
    endfunction

    // Arbitration of the requests in ring entry k, whose replay was seen. In a cycle R+1
    // without a refusal the slots granted a request of a bank at age 15 go behind the others
    // in that bank's order, both keeping their order. Where the refusal is left open, a replay
    // of every valid request means one, because arbitration always grants some request.
    //
    // A request of bank b replayed by arbitration at age 15 had two slots ahead of it in b's
    // order, both granted at 15, and a slot goes back in that order only by its own grant at
    // 15 in b. The pins can't tell one request from another, so the replays at 15 are counted
    // per slot and bank from that slot's last grant at 15 in the bank. Under the bound's
    // condition these are the replays of the one request waiting there.
    function void arbitrated(int k, logic [NREQ-1:0] seen);
      bit [NREQ-1:0] replayed;

      replayed = $isunknown(seen) ? '1 : seen;
      if (ring[k].valid == '0 || ring[k].mode == REPLAY_ALL)
        return;
      if (ring[k].mode == REPLAY_EITHER && (replayed & ring[k].valid) == ring[k].valid)
        return;

      for (int b = 0; b < 2; b++) begin
        bit [NREQ-1:0] served;
        int order [$];
        for (int i = 0; i < NREQ; i++)
          served[i] = ring[k].valid[i] && ring[k].granted[i] && ring[k].age[i] == 4'd15 && ring[k].tag[i][0] == b[0];
        foreach (tie_order[b][p])
          if (!served[tie_order[b][p]])
            order.push_back(tie_order[b][p]);
        foreach (tie_order[b][p])
          if (served[tie_order[b][p]])
            order.push_back(tie_order[b][p]);
        foreach (tie_order[b][p])
          tie_order[b][p] = order[p];
      end

      for (int i = 0; i < NREQ; i++) begin
        int b;
        if (!ring[k].valid[i] || ring[k].age[i] != 4'd15)
          continue;
        b = int'(ring[k].tag[i][0]);
        if (!replayed[i]) begin
          top_age_replays[b][i] = 0;
          continue;
        end
        top_age_replays[b][i]++;
        n_top_age_replays++;
        if (top_age_replays[b][i] > most_top_age_replays)
          most_top_age_replays = top_age_replays[b][i];
        if (top_age_replays[b][i] > 2) begin
          string msg;
          msg = $sformatf("request %0d of cycle %0d (tag %0d, bank %0d) replayed by arbitration at age 15 %0d times since slot %0d was last granted at 15 in bank %0d, at most 2 allowed",
                          i, ring[k].cycle, ring[k].tag[i], b, top_age_replays[b][i], i, b);
          error(msg);
          $error("%s", msg);
        end
      end
    endfunction

    // Some bank sees more than two distinct tags
    static function bit bank_conflict(bit [NREQ-1:0] valid, bit [NREQ-1:0][6:0] tag);
      for (int b = 0; b < 2; b++) begin
        int distinct;
        distinct = 0;
        for (int i = 0; i < NREQ; i++) begin
          bit first;
          if (!valid[i] || tag[i][0] != b[0])
            continue;
          first = 1'b1;
          for (int j = 0; j < i; j++)
            if (valid[j] && tag[j] == tag[i])
              first = 1'b0;
          if (first)
            distinct++;
        end
        if (distinct > 2)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // State in a given cycle

    function bit [1:0] config_core_at(longint c);
      return c >= config_core_from ? config_core : config_core_old;
    endfunction

    function bit [1:0] config_axi_at(longint c);
      return c >= config_axi_from ? config_axi : config_axi_old;
    endfunction

    function bit test_mode_at(longint c);
      return c >= test_mode_from ? test_mode : test_mode_old;
    endfunction

    // test_mode driven with a new value from cycle c on
    function void set_test_mode(longint c, bit value);
      test_mode_old = test_mode_at(c);
      test_mode = value;
      test_mode_from = c;
    endfunction

    // Operand of a request of cycle r in test mode. Its read data register took the write
    // data of its bank in R+4, which is the write-back of W = R+6-D, unless its own tag is
    // in a bypass stage (W from R+5-D to R+3). Gives 2 for the usual value, 1 for the bank's
    // write data, 0 where no write of the bank names the data.
    function int test_mode_operand(longint r, bit [6:0] tag, output bit [VW-1:0] value);
      int b;
      int e;
      longint w;
      b = int'(tag[0]);
      value = '0;
      for (w = r + 5 - DEPTH; w <= r + 3; w++) begin
        e = int'(w & 15);
        if (bank_write_cycle[e] == w && (bank_write_valid[e][b] || bank_write_unsure[e][b]) &&
            bank_write_tag[e][b] == tag)
          return 2;
      end
      w = r + 6 - DEPTH;
      e = int'(w & 15);
      if (bank_write_cycle[e] == w && bank_write_valid[e][b] && !bank_write_unsure[e][b]) begin
        value = bank_write_data[e][b];
        return 1;
      end
      return 0;
    endfunction

    // Mask operand of a mask request of cycle r in test mode, by the interface's rule: a
    // bypass stage supplies it when its tag was written with W from R+5-D to R+3, as in func
    // mode, and otherwise it shows the mask write-back data pins of R+6-D. A request whose
    // R+4 falls while BIST is pending is counted apart; the rule is the same for it, since
    // the mask engine drives the write port only once its march runs.
    function mask_tm_e test_mode_mask_operand(longint r, bit [6:0] tag, output bit [MW-1:0] value);
      int e;
      longint w;
      value = '0;
      for (w = r + 5 - DEPTH; w <= r + 3; w++) begin
        e = int'(w & 15);
        if (mask_pin_cycle[e] == w && (mask_write_valid[e] || mask_write_unsure[e]) && mask_write_tag[e] == tag)
          return MASK_TM_BYPASS;
      end
      w = r + 6 - DEPTH;
      e = int'(w & 15);
      if (mask_pin_cycle[e] == w) begin
        value = mask_pin_data[e];
        return busy_at(r + 4) ? MASK_TM_BIST_PENDING : MASK_TM_READ_REGISTER;
      end
      return MASK_TM_UNKNOWN;
    endfunction

    // The cycle from r-2 to r+8 whose mask write-back data pins held this value, for messages
    function string mask_pin_cycle_of(longint r, bit [MW-1:0] value);
      for (longint c = r - 2; c <= r + 8; c++) begin
        int e;
        e = int'(c & 15);
        if (mask_pin_cycle[e] == c && mask_pin_data[e] == value)
          return $sformatf("the mask write-back data of cycle R%s%0d", c >= r ? "+" : "", c - r);
      end
      return "no mask write-back data of R-2 to R+8";
    endfunction

    function bit busy_at(longint c);
      return c >= busy_from && c < busy_until;
    endfunction

    // Requests of cycle R are refused by the state in R+1
    function replay_mode_e replay_mode_for(longint r);
      if (replay_either)
        return REPLAY_EITHER;
      return (config_core_at(r + 1)[1] || busy_at(r + 1)) ? REPLAY_ALL : REPLAY_NONE;
    endfunction

    // Write-backs are dropped by the state in their tag cycle
    function wb_mode_e wb_mode_for(longint t);
      if (wb_either)
        return WB_EITHER;
      return busy_at(t) ? WB_DROP : WB_KEEP;
    endfunction

    function void add_effect(longint c, effect_e kind, int index, int unsigned value);
      effect_t e;
      e.cycle = c;
      e.kind = kind;
      e.index = index;
      e.value = value;
      effects.push_back(e);
    endfunction

    // rst_n pulled low: the core enters reset at A+4, and the testbench calls this in
    // that cycle. Everything still in flight is lost and the registers are undefined.
    function void core_reset();
      in_reset = 1'b1;
      shift_pending = 1'b0;
      ready_seen_low = 1'b0;
      foreach (ring[k])
        ring[k].live = 1'b0;
      reset_tie_order();
      foreach (vknown[t]) begin
        vknown[t] = 1'b0;
        mknown[t] = 1'b0;
      end
      regs = '0;
      regs_unknown = 1'b0;
      effects.delete();
      busy_from = NEVER;
      busy_until = NEVER;
      end_after = NEVER;
      done_before = 1'b0;
    endfunction

    // A counter loaded from outside: it holds the value from the end of cycle c on
    function void load_count(longint c, int index, int unsigned value);
      add_effect(c, LOAD_COUNT, index, value);
    endfunction

    // Scan shift from cycle c on: what is in flight is lost, every vector and mask register
    // is undefined, and so are CONFIG and the core registers until their resets
    function void scan_shift(longint c);
      core_reset();
      shift_pending = 1'b1;
      regs_unknown = 1'b1;
      config_unknown = 1'b1;
    endfunction

    // A register of a faulty SRAM row no longer reads what was written to it
    function void forget(bit [6:0] tag, bit mask);
      if (mask)
        mknown[tag] = 1'b0;
      else
        vknown[tag] = 1'b0;
    endfunction

    // axi_rst_n seen low at AXI edge x: CONFIG returns to its reset value
    function void axi_reset(longint x);
      config_unknown = 1'b0;
      config_axi_old = config_axi_at(x);
      config_axi = 2'b01;
      config_axi_from = x;
      config_core_old = config_core_at(x + 1);
      config_core = 2'b01;
      config_core_from = x + 1;
    endfunction

    // The testbench learned that BIST ended after cycle lo and by cycle hi, with BIST_STATUS
    // then reading result
    function void bist_ended(longint lo, longint hi, bit [31:0] result = 32'h2);
      busy_until = hi;
      end_after = lo;
      bist_result = result;
      foreach (vreg[t]) begin
        vreg[t] = '0;
        vknown[t] = 1'b1;
        mreg[t] = '0;
        mknown[t] = 1'b1;
      end
    endfunction

    // One core cycle of inputs, in cycle order
    function void step(longint n, prf_stim_t s, bit ready);
      int p;
      int q;
      int w;
      int k;
      bit accept;
      bit [NWB-1:0] wb_ok;
      wb_mode_e wb_mode;

      if (in_reset && !shift_pending) begin
        if (!ready)
          ready_seen_low = 1'b1;
        else if (ready_seen_low)
          in_reset = 1'b0;
      end
      accept = ready && !in_reset;

      // Data of the write-backs tagged in n-1
      p = int'((n - 1) & 15);
      w = int'(n & 15);
      bank_write_cycle[w] = n;
      bank_write_valid[w] = '0;
      bank_write_unsure[w] = '0;
      mask_pin_cycle[w] = n;
      mask_pin_data[w] = s.mask_wb_data;
      mask_write_valid[w] = 1'b0;
      mask_write_unsure[w] = 1'b0;
      if (ring[p].live && ring[p].cycle == n - 1) begin
        for (int b = 0; b < NWB; b++) begin
          if (ring[p].wb_unsure[b] || ring[p].wb_write[b]) begin
            bank_write_tag[w][ring[p].wb_tag[b][0]] = ring[p].wb_tag[b];
            bank_write_data[w][ring[p].wb_tag[b][0]] = s.wb_data[b];
          end
          if (ring[p].wb_unsure[b]) begin
            vknown[ring[p].wb_tag[b]] = 1'b0;
            bank_write_unsure[w][ring[p].wb_tag[b][0]] = 1'b1;
          end
          else if (ring[p].wb_write[b]) begin
            vreg[ring[p].wb_tag[b]] = s.wb_data[b];
            vknown[ring[p].wb_tag[b]] = 1'b1;
            bank_write_valid[w][ring[p].wb_tag[b][0]] = 1'b1;
            n_wb_written++;
          end
        end
        mask_write_tag[w] = ring[p].mwb_tag;
        if (ring[p].mwb_unsure) begin
          mknown[ring[p].mwb_tag] = 1'b0;
          mask_write_unsure[w] = 1'b1;
        end
        else if (ring[p].mwb_write) begin
          mreg[ring[p].mwb_tag] = s.mask_wb_data;
          mknown[ring[p].mwb_tag] = 1'b1;
          mask_write_valid[w] = 1'b1;
        end
      end

      // Requests of n-3 see every write-back whose data has arrived by now
      q = int'((n - 3) & 15);
      if (ring[q].live && ring[q].cycle == n - 3) begin
        for (int i = 0; i < NREQ; i++) begin
          ring[q].value[i] = vreg[ring[q].tag[i]];
          ring[q].known[i] = vknown[ring[q].tag[i]];
        end
        for (int i = 0; i < NMASK; i++) begin
          ring[q].mvalue[i] = mreg[ring[q].mtag[i]];
          ring[q].mknown[i] = mknown[ring[q].mtag[i]];
        end
      end

      // This cycle
      k = int'(n & 15);
      ring[k] = '{mode: REPLAY_NONE, default: '0};
      ring[k].cycle = n;
      ring[k].live = 1'b1;
      ring[k].mode = replay_mode_for(n);
      ring[k].accepted = accept;
      if (!accept)
        return;

      ring[k].valid = s.req_valid;
      ring[k].tag = s.req_tag;
      ring[k].age = s.req_age;
      ring[k].mvalid = s.mask_req_valid;
      ring[k].mtag = s.mask_req_tag;
      if (bank_conflict(s.req_valid, s.req_tag))
        add_effect(n + 2, ADD_COUNT, C_CONFLICT, 1);

      // Two write-backs to one bank: bus 0 wins
      wb_ok = s.wb_valid;
      if (s.wb_valid == 2'b11 && s.wb_tag[0][0] == s.wb_tag[1][0]) begin
        wb_ok[1] = 1'b0;
        add_effect(n + 1, SET_ERROR, 0, 1);
        add_effect(n + 1, ADD_COUNT, C_WB_CONFLICT, 1);
      end
      ring[k].wb_tag = s.wb_tag;
      ring[k].mwb_tag = s.mask_wb_tag;
      wb_mode = wb_mode_for(n);
      case (wb_mode)
        WB_KEEP: begin
          ring[k].wb_write = wb_ok;
          ring[k].mwb_write = s.mask_wb_valid;
        end
        WB_DROP: begin
          // Both write-backs to one bank count as drops
          if (s.wb_valid != '0 || s.mask_wb_valid) begin
            add_effect(n + 1, SET_ERROR, 1, 1);
            add_effect(n + 2, ADD_COUNT, C_WB_DROP, $countones(s.wb_valid) + int'(s.mask_wb_valid));
          end
        end
        default: begin
          ring[k].wb_unsure = wb_ok;
          ring[k].mwb_unsure = s.mask_wb_valid;
        end
      endcase
    endfunction

    // Register changes that land at the end of cycle n: counts, then clears, which win;
    // error clears, then sets, which win
    function void end_of_cycle(longint n);
      for (int k = 0; k < effects.size(); k++) begin
        if (effects[k].cycle == n && effects[k].kind == ADD_COUNT && config_core_at(n)[0]) begin
          bit [32:0] sum;
          sum = {1'b0, regs.count[effects[k].index]} + 33'(effects[k].value);
          regs.count[effects[k].index] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
      end
      for (int k = 0; k < effects.size(); k++)
        if (effects[k].cycle == n && effects[k].kind == LOAD_COUNT)
          regs.count[effects[k].index] = effects[k].value;
      for (int k = 0; k < effects.size(); k++)
        if (effects[k].cycle == n && effects[k].kind == CLEAR_COUNT)
          regs.count[effects[k].index] = '0;
      for (int k = 0; k < effects.size(); k++)
        if (effects[k].cycle == n && effects[k].kind == CLEAR_ERROR)
          regs.error = regs.error & ~2'(effects[k].value);
      for (int k = 0; k < effects.size(); k++)
        if (effects[k].cycle == n && effects[k].kind == SET_ERROR)
          regs.error[effects[k].index] = 1'b1;
      for (int k = effects.size() - 1; k >= 0; k--)
        if (effects[k].cycle <= n)
          effects.delete(k);
      history[n & 63] = regs;
    endfunction

    // Outputs of core cycle n: replay of n-2 and operands of n-6
    function void check(longint n, prf_obs_t o);
      int r;
      int d;
      bit [NREQ-1:0] normal;
      bit [NREQ-1:0] all;
      bit ok;

      r = int'((n - 2) & 15);
      if (ring[r].live && ring[r].accepted && ring[r].cycle == n - 2) begin
        ring[r].granted = grant(ring[r].valid, ring[r].tag, ring[r].age, tie_order);
        arbitrated(r, o.replay);
        normal = ring[r].valid & ~ring[r].granted;
        all = ring[r].valid;
        if ($isunknown(o.replay)) begin
          ok = 1'b0;
        end
        else begin
          case (ring[r].mode)
            REPLAY_NONE: ok = (o.replay == normal);
            REPLAY_ALL: ok = (o.replay == all);
            default: ok = (o.replay == normal) || (o.replay == all);
          endcase
        end
        n_replay_checks++;
        if (!ok)
          error($sformatf("cycle %0d: replay %b for the requests of cycle %0d (valid %b, tags %0d %0d %0d %0d %0d %0d, ages %0d %0d %0d %0d %0d %0d, mode %s), expected %b",
                          n, o.replay, n - 2, ring[r].valid,
                          ring[r].tag[0], ring[r].tag[1], ring[r].tag[2], ring[r].tag[3], ring[r].tag[4], ring[r].tag[5],
                          ring[r].age[0], ring[r].age[1], ring[r].age[2], ring[r].age[3], ring[r].age[4], ring[r].age[5],
                          ring[r].mode.name(), ring[r].mode == REPLAY_ALL ? all : normal));
        ring[r].replay_seen = ok;
        ring[r].replay = $isunknown(o.replay) ? '1 : o.replay;
        n_replays += $countones(ring[r].replay & ring[r].valid);
        if ((ring[r].replay & ring[r].valid) != '0)
          add_effect(n + 1, ADD_COUNT, C_REPLAY, $countones(ring[r].replay & ring[r].valid));

        if ($isunknown(o.mask_replay)) begin
          ok = 1'b0;
        end
        else begin
          case (ring[r].mode)
            REPLAY_NONE: ok = (o.mask_replay == '0);
            REPLAY_ALL: ok = (o.mask_replay == ring[r].mvalid);
            default: ok = (o.mask_replay == '0) || (o.mask_replay == ring[r].mvalid);
          endcase
        end
        n_mask_replay_checks++;
        if (!ok)
          error($sformatf("cycle %0d: mask_replay %b for the mask requests of cycle %0d (valid %b, mode %s)",
                          n, o.mask_replay, n - 2, ring[r].mvalid, ring[r].mode.name()));
        ring[r].mreplay_seen = ok;
        ring[r].mreplay = $isunknown(o.mask_replay) ? '1 : o.mask_replay;
      end

      d = int'((n - 6) & 15);
      if (ring[d].live && ring[d].cycle == n - 6 && ring[d].replay_seen) begin
        for (int i = 0; i < NREQ; i++) begin
          bit [VW-1:0] expected;
          bit known;
          if (!ring[d].valid[i] || ring[d].replay[i])
            continue;
          expected = ring[d].value[i];
          known = ring[d].known[i];
          if (test_mode_at(n - 2)) begin
            bit [VW-1:0] bank_data;
            case (test_mode_operand(n - 6, ring[d].tag[i], bank_data))
              1: begin
                expected = bank_data;
                known = 1'b1;
                n_test_mode_opnd_checks++;
              end
              2: ;
              default: known = 1'b0;
            endcase
          end
          if (!known) begin
            n_opnd_unknown++;
            continue;
          end
          n_opnd_checks++;
          if (o.opnd[i] !== expected) begin
            string mode;
            mode = "";
            if (test_mode_at(n - 2))
              mode = " in test mode";
            error($sformatf("cycle %0d: opnd_data%0d for tag %0d requested in cycle %0d%s, expected %h, got %h",
                            n, i, ring[d].tag[i], n - 6, mode, expected, o.opnd[i]));
          end
        end
      end
      if (ring[d].live && ring[d].cycle == n - 6 && ring[d].mreplay_seen) begin
        for (int i = 0; i < NMASK; i++) begin
          if (!ring[d].mvalid[i] || ring[d].mreplay[i])
            continue;
          if (test_mode_at(n - 2)) begin
            bit [MW-1:0] pins;
            bit ok;
            mask_tm_e source;
            source = test_mode_mask_operand(n - 6, ring[d].mtag[i], pins);
            case (source)
              MASK_TM_READ_REGISTER, MASK_TM_BIST_PENDING: ok = (o.mask_opnd[i] === pins);
              MASK_TM_BYPASS: begin
                if (!ring[d].mknown[i]) begin
                  n_opnd_unknown++;
                  continue;
                end
                ok = (o.mask_opnd[i] === ring[d].mvalue[i]);
                pins = ring[d].mvalue[i];
              end
              default: begin
                n_opnd_unknown++;
                continue;
              end
            endcase
            n_test_mode_mask_checks[source]++;
            if (!ok) begin
              n_test_mode_mask_errors[source]++;
              error($sformatf("cycle %0d: mask_opnd_data%0d for mask tag %0d requested in cycle R = %0d in test mode (%s), expected %h, got %h, which is %s",
                              n, i, ring[d].mtag[i], n - 6, source.name(),
                              pins, o.mask_opnd[i],
                              mask_pin_cycle_of(n - 6, o.mask_opnd[i])));
            end
            continue;
          end
          if (!ring[d].mknown[i]) begin
            n_opnd_unknown++;
            continue;
          end
          n_mask_opnd_checks++;
          if (o.mask_opnd[i] !== ring[d].mvalue[i])
            error($sformatf("cycle %0d: mask_opnd_data%0d for mask tag %0d requested in cycle %0d, expected %h, got %h",
                            n, i, ring[d].mtag[i], n - 6, ring[d].mvalue[i], o.mask_opnd[i]));
        end
      end

      end_of_cycle(n);
    endfunction

    // Register bank

    static function bit mapped(bit [11:0] addr);
      return addr[1:0] == 2'b00 && addr <= A_BIST_STATUS;
    endfunction

    // A write handshaked at edge h
    function void axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, longint h);
      if (!mapped(addr))
        return;
      case (addr)
        A_CONFIG: begin
          if (strb[0]) begin
            config_axi_old = config_axi_at(h);
            config_axi = data[1:0];
            config_axi_from = h;
            config_core_old = config_core_at(h + 1);
            config_core = data[1:0];
            config_core_from = h + 1;
          end
        end
        A_ERROR: begin
          if (strb[0] && data[1:0] != 2'b00)
            add_effect(h + 1, CLEAR_ERROR, 0, int'(data[1:0]));
        end
        A_CNT_REPLAY, A_CNT_CONFLICT, A_CNT_WB_CONFLICT, A_CNT_WB_DROP: begin
          if (strb != '0)
            add_effect(h + 1, CLEAR_COUNT, int'((addr - A_CNT_REPLAY) >> 2), 0);
        end
        A_BIST_CTRL: begin
          if (strb[0] && data[0] && !(busy_from != NEVER && busy_until == NEVER)) begin
            done_before = busy_from != NEVER;
            result_before = bist_result;
            busy_from = h + 2;
            busy_until = NEVER;
            end_after = NEVER;
          end
        end
        default: ;
      endcase
    endfunction

    // BIST_STATUS as it reads in cycle c, and whether it is known. The mask engine makes
    // 1,280 accesses, so BUSY holds at least that long.
    function bit bist_status_at(longint c, output bit [31:0] value);
      value = '0;
      if (busy_from == NEVER || c < busy_from) begin
        if (done_before)
          value = result_before;
        return 1'b1;
      end
      if (busy_until == NEVER) begin
        value[0] = 1'b1;
        if (c >= busy_from + UNIT_BITS_AFTER)
          value[7:4] = failing_slices;
        return c < busy_from + 1280;
      end
      if (c <= end_after) begin
        value[0] = 1'b1;
        if (c >= busy_from + UNIT_BITS_AFTER)
          value[7:4] = failing_slices;
        return 1'b1;
      end
      value = bist_result;
      return c >= busy_until;
    endfunction

    // A read handshaked at edge g samples what the registers hold in cycle g-1, which
    // takes every change landed by the end of cycle g-2
    function bit expected_read(bit [11:0] addr, longint g, output bit [31:0] value, output bit [1:0] resp);
      core_regs_t held;
      bit [31:0] bist;
      bit known;

      value = '0;
      resp = RESP_OKAY;
      held = history[(g - 2) & 63];
      if (!mapped(addr)) begin
        resp = RESP_SLVERR;
        return 1'b1;
      end
      if ((addr == A_CONFIG && config_unknown) ||
          (regs_unknown && addr inside {A_STATUS, A_ERROR, A_CNT_REPLAY, A_CNT_CONFLICT, A_CNT_WB_CONFLICT,
                                        A_CNT_WB_DROP, A_BIST_STATUS}))
        return 1'b0;
      case (addr)
        A_ID: value = ID_VALUE;
        A_CONFIG: value = {30'b0, config_axi_at(g - 1)};
        A_STATUS: begin
          known = bist_status_at(g - 1, bist);
          value = {28'b0, bist[2], bist[1], bist[0], 1'b1};
          return known;
        end
        A_ERROR: value = {30'b0, held.error};
        A_CNT_REPLAY: value = held.count[C_REPLAY];
        A_CNT_CONFLICT: value = held.count[C_CONFLICT];
        A_CNT_WB_CONFLICT: value = held.count[C_WB_CONFLICT];
        A_CNT_WB_DROP: value = held.count[C_WB_DROP];
        A_BIST_STATUS: begin
          known = bist_status_at(g - 1, value);
          if (known && value[0] && failing_slices != '0) begin
            if (g - 1 < busy_from + UNIT_BITS_AFTER)
              n_unit_reads_before++;
            else
              n_unit_reads_after++;
          end
          return known;
        end
        default: value = '0;
      endcase
      return 1'b1;
    endfunction

  endclass

endpackage
