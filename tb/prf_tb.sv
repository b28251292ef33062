// Self-checking testbench of prf_top
module prf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prf_pkg::*;
  import prf_tb_pkg::*;
  import prf_ref_pkg::*;
  import prf_axi_pkg::*;

  // Pins
  logic                         clk;
  logic                         rst_n;
  logic                         axi_rst_n;
  logic                         clk_axi_en;
  logic                         test_mode;
  logic                         scan_en;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in;
  wire  [TOP_SCAN_CHAINS-1:0]   scan_out;
  wire                          ready;
  logic [NUM_REQ-1:0]           req_valid;
  logic [NUM_REQ*TAG_W-1:0]     req_tag;
  logic [NUM_REQ*AGE_W-1:0]     req_age;
  wire  [NUM_REQ-1:0]           replay;
  logic [1:0]                   mask_req_valid;
  logic [2*MASK_TAG_W-1:0]      mask_req_tag;
  wire  [1:0]                   mask_replay;
  logic [NUM_WB-1:0]            wb_valid;
  logic [NUM_WB*TAG_W-1:0]      wb_tag;
  logic [VEC_W-1:0]             wb_data0;
  logic [VEC_W-1:0]             wb_data1;
  logic                         mask_wb_valid;
  logic [MASK_TAG_W-1:0]        mask_wb_tag;
  logic [MASK_W-1:0]            mask_wb_data;
  wire  [VEC_W-1:0]             opnd_data0;
  wire  [VEC_W-1:0]             opnd_data1;
  wire  [VEC_W-1:0]             opnd_data2;
  wire  [VEC_W-1:0]             opnd_data3;
  wire  [VEC_W-1:0]             opnd_data4;
  wire  [VEC_W-1:0]             opnd_data5;
  wire  [MASK_W-1:0]            mask_opnd_data0;
  wire  [MASK_W-1:0]            mask_opnd_data1;
  logic                         axi_awvalid;
  wire                          axi_awready;
  logic [AXI_ADDR_W-1:0]        axi_awaddr;
  logic                         axi_wvalid;
  wire                          axi_wready;
  logic [AXI_DATA_W-1:0]        axi_wdata;
  logic [AXI_DATA_W/8-1:0]      axi_wstrb;
  wire                          axi_bvalid;
  logic                         axi_bready;
  wire  [1:0]                   axi_bresp;
  logic                         axi_arvalid;
  wire                          axi_arready;
  logic [AXI_ADDR_W-1:0]        axi_araddr;
  wire                          axi_rvalid;
  logic                         axi_rready;
  wire  [AXI_DATA_W-1:0]        axi_rdata;
  wire  [1:0]                   axi_rresp;

  prf_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .clk_axi_en      (clk_axi_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ready           (ready),
    .req_valid       (req_valid),
    .req_tag         (req_tag),
    .req_age         (req_age),
    .replay          (replay),
    .mask_req_valid  (mask_req_valid),
    .mask_req_tag    (mask_req_tag),
    .mask_replay     (mask_replay),
    .wb_valid        (wb_valid),
    .wb_tag          (wb_tag),
    .wb_data0        (wb_data0),
    .wb_data1        (wb_data1),
    .mask_wb_valid   (mask_wb_valid),
    .mask_wb_tag     (mask_wb_tag),
    .mask_wb_data    (mask_wb_data),
    .opnd_data0      (opnd_data0),
    .opnd_data1      (opnd_data1),
    .opnd_data2      (opnd_data2),
    .opnd_data3      (opnd_data3),
    .opnd_data4      (opnd_data4),
    .opnd_data5      (opnd_data5),
    .mask_opnd_data0 (mask_opnd_data0),
    .mask_opnd_data1 (mask_opnd_data1),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // Run settings
  real            period_ns = 1.176;
  string          test_name = "workload";
  int unsigned    seed = 1;
  longint         max_cycles = 20000;

  // Minimum lengths of the resets, in core cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;

  // Cycles after an AXI reset in which either replay behaviour is accepted, because the
  // specification gives no edge for the core's copy of CONFIG there
  localparam int SETTLE_CYCLES = 4;

  // Bench state
  longint         cycle = 0;
  prf_stim_t      stim = '0;
  prf_obs_t       obs = '0;
  bit             rst_n_next = 1'b0;
  bit             axi_rst_n_next = 1'b0;
  bit             test_mode_next = 1'b0;
  bit             scan_en_next = 1'b0;
  bit [TOP_SCAN_CHAINS-1:0] scan_in_next = '0;
  bit             cur_ready = 1'b0;
  bit             prev_ready = 1'b0;
  bit             axi_edge = 1'b0;
  bit             axi_en_sampled = 1'b0;
  bit             axi_en_seen = 1'b0;
  int             rst_low_run = 0;
  int             axi_rst_low_edges = 0;
  bit             core_reset_acted = 1'b0;
  bit             axi_reset_acted = 1'b0;
  bit             axi_reset_window = 1'b0;
  int unsigned    tb_errors = 0;
  int unsigned    tb_checks = 0;
  int unsigned    reg_checks = 0;

  // Reset sequence: edge A follows each change of rst_n, and ready and the AXI port follow A
  longint         ready_low_from = 0;
  longint         ready_high_from = NEVER;
  longint         port_closed_from = 0;
  longint         port_open_from = NEVER;
  longint         core_reset_at = NEVER;

  // After a scan shift ready is judged again from A+1 of the next falling rst_n, and the AXI
  // outputs once axi_rst_n has been seen low at an AXI edge
  longint         ready_check_from = 0;
  bit             axi_undefined = 1'b0;

  // AXI inputs and outputs in the previous AXI cycle
  bit             prev_write_offered = 1'b0;
  bit             prev_read_offered = 1'b0;
  bit             prev_port_open = 1'b0;
  bit             prev_bvalid = 1'b0;
  bit             prev_rvalid = 1'b0;

  // Write-back data follows its tag by one cycle
  bit [NWB-1:0][VW-1:0] wb_data_now = '0;
  bit [NWB-1:0][VW-1:0] wb_data_set = '0;
  bit [NWB-1:0]         wb_data_given = '0;
  bit [MW-1:0]          mwb_data_now = '0;
  bit [MW-1:0]          mwb_data_set = '0;
  bit                   mwb_data_given = 1'b0;

  // Stimulus staged for the first cycle in which ready is seen high
  bit             on_ready_armed = 1'b0;
  prf_stim_t      on_ready_stim = '0;
  bit [NWB-1:0][VW-1:0] on_ready_wb_data = '0;
  bit [MW-1:0]    on_ready_mwb_data = '0;
  longint         on_ready_cycle = 0;

  // Windows in which the specification leaves replay or write-back fate open
  int             replay_unsettled = 0;
  int             wb_unsettled = 0;
  longint         replay_settle_cycle = 0;
  longint         wb_settle_cycle = 0;

  // Background traffic
  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_RANDOM
  } traffic_e;

  traffic_e       traffic = TRAFFIC_NONE;
  bit             traffic_wb = 1'b1;
  bit             traffic_while_not_ready = 1'b0;
  int             req_percent = 60;
  int             wb_percent = 60;
  int             wb_conflict_percent = 0;
  int             mask_percent = 50;
  bit             traffic_mask_requests = 1'b1;
  int             reissue_percent = 40;
  int             age_max = 14;
  int             pool_size = 8;
  bit [6:0]       pool [16];
  bit [6:0]       mask_pool [4];
  bit [6:0]       recent [4];
  int             axi_background = 0;
  int             background_writes = 0;

  // Replayed requests, issued again with a larger age as the scheduler must
  prf_stim_t      stim_history [4];
  bit [6:0]       reissue_tag [$];
  bit [3:0]       reissue_age [$];

  // One line of a case file
  typedef struct {
    int          cyc;
    string       kind;
    int          a;
    int          b;
    int          c;
    string       bits;
  } case_event_t;

  event           cycle_done;
  prf_rng         rng;
  prf_ref_model   model;
  prf_axi_master  axi;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog, in case the cycle limit below is never reached
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #(period_ns * (max_cycles + 1000));
    $display("BENCH FAIL watchdog: time limit reached in cycle %0d", cycle);
    $finish;
  end

  function automatic void fail(string msg);
    tb_errors++;
    if (tb_errors <= 30)
      $display("BENCH ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int total_errors();
    return tb_errors + model.n_errors + axi.n_errors;
  endfunction

  function automatic void check(bit ok, string msg);
    tb_checks++;
    if (!ok)
      fail(msg);
  endfunction

  // Stimulus for the cycle about to be stepped

  function automatic void put_req(int i, int tag, int age);
    stim.req_valid[i] = 1'b1;
    stim.req_tag[i] = 7'(tag);
    stim.req_age[i] = 4'(age);
  endfunction

  function automatic void put_wb(int bus, int tag, bit [VW-1:0] data);
    stim.wb_valid[bus] = 1'b1;
    stim.wb_tag[bus] = 7'(tag);
    wb_data_set[bus] = data;
    wb_data_given[bus] = 1'b1;
  endfunction

  function automatic void put_mreq(int i, int tag);
    stim.mask_req_valid[i] = 1'b1;
    stim.mask_req_tag[i] = 7'(tag);
  endfunction

  function automatic void put_mwb(int tag, bit [MW-1:0] data);
    stim.mask_wb_valid = 1'b1;
    stim.mask_wb_tag = 7'(tag);
    mwb_data_set = data;
    mwb_data_given = 1'b1;
  endfunction

  // A window in which either behaviour is accepted
  function automatic void open_window(bit write_backs);
    replay_unsettled++;
    if (write_backs)
      wb_unsettled++;
  endfunction

  function automatic void close_window(bit write_backs);
    if (replay_unsettled > 0)
      replay_unsettled--;
    if (replay_settle_cycle < cycle + SETTLE_CYCLES)
      replay_settle_cycle = cycle + SETTLE_CYCLES;
    if (write_backs) begin
      if (wb_unsettled > 0)
        wb_unsettled--;
      if (wb_settle_cycle < cycle + SETTLE_CYCLES)
        wb_settle_cycle = cycle + SETTLE_CYCLES;
    end
  endfunction

  // Background traffic generators

  function automatic bit [6:0] random_tag_in_bank(int bank);
    return {6'(rng.below(64)), 1'(bank)};
  endfunction

  function automatic void refresh_pool();
    for (int k = 0; k < 16; k++)
      pool[k] = 7'(rng.below(128));
    for (int k = 0; k < 4; k++)
      mask_pool[k] = 7'(rng.below(128));
  endfunction

  // Six requests over at most two tags per bank, two write-backs to different banks.
  // Every random draw is a statement of its own, so that all simulators draw in one order.
  function automatic void gen_workload();
    bit [6:0] tags [4];
    int first_bank;
    int pick;

    // Two rows per bank, and now and then a result still in a bypass stage
    for (int b = 0; b < 2; b++) begin
      int row_a;
      int row_b;
      row_a = int'(rng.below(64));
      row_b = (row_a + 1 + int'(rng.below(63))) % 64;
      tags[2*b] = {6'(row_a), 1'(b)};
      tags[2*b+1] = {6'(row_b), 1'(b)};
    end
    for (int k = 0; k < 4; k++) begin
      if (rng.chance(30)) begin
        if (recent[k] != tags[k ^ 1] && recent[k][0] == tags[k][0])
          tags[k] = recent[k];
      end
    end
    for (int i = 0; i < NREQ; i++) begin
      pick = int'(rng.below(4));
      put_req(i, tags[pick], int'(rng.below(15)));
    end

    if (traffic_wb) begin
      first_bank = int'(rng.below(2));
      for (int b = 0; b < NWB; b++) begin
        bit [6:0] t;
        t = random_tag_in_bank(first_bank ^ b);
        put_wb(b, t, rng.vec());
        pick = int'(rng.below(2));
        recent[2*(first_bank ^ b) + pick] = t;
      end
    end

    for (int i = 0; i < NMASK; i++) begin
      pick = int'(rng.below(128));
      if (traffic_mask_requests)
        put_mreq(i, pick);
    end
    if (traffic_wb) begin
      pick = int'(rng.below(128));
      put_mwb(pick, rng.next64());
    end
  endfunction

  // Requests from a small pool of tags, first issued with ages below 15 and issued again
  // after a replay with a larger age, or 15
  function automatic void gen_random();
    int pick;

    if (rng.chance(2))
      refresh_pool();
    for (int i = 0; i < NREQ; i++) begin
      if (reissue_tag.size() != 0 && rng.chance(reissue_percent)) begin
        bit [3:0] age;
        age = reissue_age.pop_front();
        pick = int'(rng.below(3));
        put_req(i, reissue_tag.pop_front(), age >= 4'd13 ? 15 : int'(age) + 1 + pick);
      end
      else if (rng.chance(req_percent)) begin
        pick = int'(rng.below(pool_size));
        put_req(i, pool[pick], int'(rng.below(age_max + 1)));
      end
    end

    if (traffic_wb) begin
      for (int b = 0; b < NWB; b++) begin
        if (rng.chance(wb_percent)) begin
          pick = int'(rng.below(pool_size));
          put_wb(b, pool[pick], rng.vec());
        end
      end
      if (stim.wb_valid == 2'b11 && stim.wb_tag[0][0] == stim.wb_tag[1][0]) begin
        if (!rng.chance(wb_conflict_percent))
          stim.wb_tag[1][0] = ~stim.wb_tag[1][0];
      end
    end

    for (int i = 0; i < NMASK; i++) begin
      if (rng.chance(mask_percent)) begin
        pick = int'(rng.below(4));
        if (traffic_mask_requests)
          put_mreq(i, mask_pool[pick]);
      end
    end
    if (traffic_wb) begin
      if (rng.chance(mask_percent)) begin
        pick = int'(rng.below(4));
        put_mwb(mask_pool[pick], rng.next64());
      end
    end
  endfunction

  // Inputs that would be counted if they were taken: six tags in bank 0 and two write-backs to it
  function automatic void gen_junk();
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 12 * int'(rng.below(10)), i);
    put_wb(0, 2 * int'(rng.below(64)), rng.vec());
    put_wb(1, 2 * int'(rng.below(64)), rng.vec());
    put_mreq(0, int'(rng.below(128)));
    put_mreq(1, int'(rng.below(128)));
    put_mwb(int'(rng.below(128)), rng.next64());
  endfunction

  // Reads of any address while traffic runs, and writes of CNT_EN, ERROR and the counters;
  // the model checks every response
  function automatic void gen_axi_background();
    bit [11:0] addrs [12];
    int pick;
    bit [3:0] strb;
    addrs = '{A_ID, A_CONFIG, A_STATUS, A_ERROR, A_CNT_REPLAY, A_CNT_CONFLICT, A_CNT_WB_CONFLICT,
              A_CNT_WB_DROP, A_BIST_CTRL, A_BIST_STATUS, 12'h030, 12'h013};
    if (axi_background == 0 || !axi.idle())
      return;
    if (!rng.chance(axi_background))
      return;
    pick = int'(rng.below(12));
    if (!rng.chance(background_writes)) begin
      void'(axi.push_read(addrs[pick], cycle));
      return;
    end
    strb = 4'(rng.below(16));
    case (pick % 3)
      0: begin
        pick = int'(rng.chance(70));
        void'(axi.push_write(A_CONFIG, {30'b0, model.config_axi_at(cycle)[1], 1'(pick)}, 4'h1, 0, 0, cycle));
      end
      1: begin
        pick = int'(rng.below(4));
        void'(axi.push_write(A_ERROR, 32'(pick), strb, 0, 0, cycle));
      end
      default: begin
        pick = int'(rng.below(4));
        void'(axi.push_write(A_CNT_REPLAY + 12'(4 * pick), 32'h0, strb, 0, 0, cycle));
      end
    endcase
  endfunction

  // Writes act at their handshake; every response is checked against the model
  function automatic void axi_bookkeeping();
    while (axi.handshaked.size() != 0) begin
      int id;
      id = axi.handshaked.pop_front();
      model.axi_write(axi.result[id].addr, axi.result[id].wdata, axi.result[id].strb, axi.result[id].accept_cycle + 1);
    end
    while (axi.finished.size() != 0) begin
      int id;
      axi_result_t r;
      bit [31:0] value;
      bit [1:0] resp;
      id = axi.finished.pop_front();
      r = axi.result[id];
      if (r.write) begin
        reg_checks++;
        if (r.resp != (prf_ref_model::mapped(r.addr) ? RESP_OKAY : RESP_SLVERR))
          fail($sformatf("write %03h gave resp %b", r.addr, r.resp));
      end
      else if (cycle - r.accept_cycle > 60) begin
        fail($sformatf("read %03h held its response too long for the model's history", r.addr));
      end
      else if (model.expected_read(r.addr, r.accept_cycle + 1, value, resp)) begin
        reg_checks++;
        if (r.data != value || r.resp != resp)
          fail($sformatf("read %03h handshaked at edge %0d gave %h resp %b, the model expects %h resp %b",
                         r.addr, r.accept_cycle + 1, r.data, r.resp, value, resp));
      end
    end
  endfunction

  // Replayed requests of cycle n-2 join the queue of requests to issue again
  function automatic void collect_replays();
    prf_stim_t s;
    s = stim_history[(cycle - 2) & 3];
    for (int i = 0; i < NREQ; i++) begin
      if (s.req_valid[i] && obs.replay[i] === 1'b1 && reissue_tag.size() < 8) begin
        reissue_tag.push_back(s.req_tag[i]);
        reissue_age.push_back(s.req_age[i]);
      end
    end
  endfunction

  // Edge A of the reset sequence for a change of rst_n driven in this cycle
  function automatic longint edge_a();
    return clk_axi_en ? cycle + 1 : cycle + 2;
  endfunction

  // One core cycle: drive after the falling edge, sample just before the next rising edge.
  // Only the driver process below runs this, so that it is elaborated once.
  task automatic drive_and_sample();
    bit port_open;
    bit expect_ready;

    @(negedge clk);
    cycle++;
    if (cycle > max_cycles) begin
      $display("BENCH FAIL watchdog: cycle limit %0d reached", max_cycles);
      $finish;
    end

    // The edge that started this cycle was an AXI edge if clk_axi_en was high before it
    axi_edge = clk_axi_en;
    clk_axi_en = ~clk_axi_en;

    // Core reset sequence
    if (rst_n && !rst_n_next) begin
      ready_low_from = edge_a() + 1;
      if (ready_check_from == NEVER)
        ready_check_from = ready_low_from;
      ready_high_from = NEVER;
      port_closed_from = edge_a();
      port_open_from = NEVER;
      core_reset_at = edge_a() + 4;
    end
    if (!rst_n && rst_n_next) begin
      ready_high_from = edge_a() + 4;
      port_open_from = edge_a() + 4;
    end
    rst_n = rst_n_next;
    rst_low_run = rst_n ? 0 : rst_low_run + 1;
    if (rst_low_run >= CORE_RESET_CYCLES)
      core_reset_acted = 1'b1;
    if (cycle == core_reset_at)
      model.core_reset();

    // AXI reset, on AXI edges only; CONFIG is reset at the next AXI edge
    if (axi_edge) begin
      if (axi_rst_n && !axi_rst_n_next) begin
        axi.abort_all();
        if (model.config_axi_at(cycle)[1] && !axi_reset_window) begin
          open_window(1'b0);
          axi_reset_window = 1'b1;
        end
        model.axi_reset(cycle + 2);
      end
      if (!axi_rst_n && axi_rst_n_next && axi_reset_window) begin
        close_window(1'b0);
        axi_reset_window = 1'b0;
      end
      axi_rst_n = axi_rst_n_next;
      axi.drive();
      axi_awvalid = axi.awvalid;
      axi_awaddr = axi.awaddr;
      axi_wvalid = axi.wvalid;
      axi_wdata = axi.wdata;
      axi_wstrb = axi.wstrb;
      axi_bready = axi.bready;
      axi_arvalid = axi.arvalid;
      axi_araddr = axi.araddr;
      axi_rready = axi.rready;
    end

    // Capture mode and shift
    if (test_mode !== test_mode_next) begin
      test_mode = test_mode_next;
      model.set_test_mode(cycle, test_mode_next);
    end
    if (scan_en_next && !scan_en) begin
      model.scan_shift(cycle);
      ready_check_from = NEVER;
      axi_undefined = 1'b1;
      axi_reset_acted = 1'b0;
      reissue_tag.delete();
      reissue_age.delete();
    end
    scan_en = scan_en_next;
    scan_in = scan_in_next;

    // Vector and mask inputs
    prev_ready = cur_ready;
    cur_ready = (ready === 1'b1);
    if (on_ready_armed && cur_ready && !prev_ready) begin
      stim = on_ready_stim;
      wb_data_set = on_ready_wb_data;
      wb_data_given = on_ready_stim.wb_valid;
      mwb_data_set = on_ready_mwb_data;
      mwb_data_given = on_ready_stim.mask_wb_valid;
      on_ready_armed = 1'b0;
      on_ready_cycle = cycle;
    end
    if (traffic_while_not_ready) begin
      if (!cur_ready)
        gen_junk();
    end
    else if (traffic != TRAFFIC_NONE && cur_ready) begin
      if (traffic == TRAFFIC_WORKLOAD)
        gen_workload();
      else
        gen_random();
    end
    gen_axi_background();

    stim.wb_data = wb_data_now;
    stim.mask_wb_data = mwb_data_now;
    // Random data on idle buses. It is drawn in every cycle because Verilator also calls
    // a method in the branch not taken when both branches assign one variable.
    for (int b = 0; b < NWB; b++) begin
      wb_data_now[b] = rng.vec();
      if (wb_data_given[b])
        wb_data_now[b] = wb_data_set[b];
    end
    mwb_data_now = rng.next64();
    if (mwb_data_given)
      mwb_data_now = mwb_data_set;
    wb_data_given = '0;
    mwb_data_given = 1'b0;

    req_valid = stim.req_valid;
    req_tag = stim.req_tag;
    req_age = stim.req_age;
    mask_req_valid = stim.mask_req_valid;
    mask_req_tag = stim.mask_req_tag;
    wb_valid = stim.wb_valid;
    wb_tag = stim.wb_tag;
    wb_data0 = stim.wb_data[0];
    wb_data1 = stim.wb_data[1];
    mask_wb_valid = stim.mask_wb_valid;
    mask_wb_tag = stim.mask_wb_tag;
    mask_wb_data = stim.mask_wb_data;

    model.replay_either = replay_unsettled > 0 || cycle < replay_settle_cycle;
    model.wb_either = wb_unsettled > 0 || cycle < wb_settle_cycle;
    model.step(cycle, stim, cur_ready);
    stim_history[cycle & 3] = cur_ready ? stim : '0;
    stim = '0;

    // Outputs of this cycle
    #(period_ns * 0.375);
    if (axi_en_seen && clk_axi_en === axi_en_sampled)
      fail("clk_axi_en is not high in every other cycle");
    axi_en_sampled = clk_axi_en;
    axi_en_seen = 1'b1;
    obs.ready = ready;
    obs.replay = replay;
    obs.mask_replay = mask_replay;
    obs.opnd[0] = opnd_data0;
    obs.opnd[1] = opnd_data1;
    obs.opnd[2] = opnd_data2;
    obs.opnd[3] = opnd_data3;
    obs.opnd[4] = opnd_data4;
    obs.opnd[5] = opnd_data5;
    obs.mask_opnd[0] = mask_opnd_data0;
    obs.mask_opnd[1] = mask_opnd_data1;
    model.check(cycle, obs);
    collect_replays();

    // ready: low from A+1 after rst_n falls, high from A+4 after it rises
    if (core_reset_acted && cycle >= ready_check_from) begin
      expect_ready = cycle >= ready_high_from || cycle < ready_low_from;
      if (ready !== expect_ready)
        fail($sformatf("ready is %b, expected %b (low from cycle %0d, high from cycle %0d)",
                       ready, expect_ready, ready_low_from, ready_high_from));
    end

    // The AXI port: closed from A until A+4 of the core reset, and while axi_rst_n is low
    port_open = axi_rst_n && !(cycle >= port_closed_from && cycle < port_open_from);
    if (core_reset_acted && axi_reset_acted && !port_open && {axi_awready, axi_wready, axi_arready} !== 3'b000)
      fail($sformatf("AXI ready outputs %b%b%b while the port is closed", axi_awready, axi_wready, axi_arready));
    if (axi_reset_acted && !axi_rst_n && {axi_bvalid, axi_rvalid} !== 2'b00)
      fail("bvalid or rvalid high while axi_rst_n is low");

    // AXI side of this cycle, if the next edge is an AXI edge
    if (clk_axi_en) begin
      if (core_reset_acted && axi_reset_acted && port_open) begin
        bit write_offered;
        bit read_offered;
        write_offered = axi_awvalid && axi_wvalid;
        read_offered = axi_arvalid;
        if (axi_awready !== axi_wready)
          fail("awready and wready differ");
        if (axi_awready === 1'b1 && !(write_offered && prev_write_offered))
          fail("write ready raised before both valids were seen for an AXI cycle");
        if (write_offered && prev_write_offered && prev_port_open && !prev_bvalid && axi_bvalid !== 1'b1 &&
            axi_awready !== 1'b1)
          fail("write not taken one AXI cycle after its valids were seen");
        if (axi_arready === 1'b1 && !(read_offered && prev_read_offered))
          fail("read ready raised before arvalid was seen for an AXI cycle");
        if (read_offered && prev_read_offered && prev_port_open && !prev_rvalid && axi_rvalid !== 1'b1 &&
            axi_arready !== 1'b1)
          fail("read not taken one AXI cycle after arvalid was seen");
      end
      prev_write_offered = axi_awvalid && axi_wvalid && !(axi_awready === 1'b1);
      prev_read_offered = axi_arvalid && !(axi_arready === 1'b1);
      prev_port_open = port_open;
      prev_bvalid = axi_bvalid === 1'b1;
      prev_rvalid = axi_rvalid === 1'b1;
      if (!axi_rst_n)
        axi_undefined = 1'b0;
      axi.sample(cycle, axi_rst_n && !axi_undefined, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                 axi_arready, axi_rvalid, axi_rdata, axi_rresp);
      axi_rst_low_edges = axi_rst_n ? 0 : axi_rst_low_edges + 1;
      if (axi_rst_low_edges >= 2)
        axi_reset_acted = 1'b1;
    end
    axi_bookkeeping();

    // A broken design would otherwise spend the whole cycle limit failing
    if (total_errors() > 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors in cycle %0d", test_name, total_errors(), cycle);
      $finish;
    end
  endtask

  // Wait for the end of the next cycle; inputs staged before the call are driven in it
  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int n);
    repeat (n) step();
  endtask

  // AXI transfers

  task automatic axi_wait(int id, int limit = 400);
    int waited;
    waited = 0;
    while (!axi.done(id)) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI transfer %0d not complete after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int id;
    id = axi.push_read(addr, cycle);
    axi_wait(id);
    data = axi.result[id].data;
    resp = axi.result[id].resp;
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp,
                           input int aw_delay = 0, input int w_delay = 0);
    int id;
    id = axi.push_write(addr, data, strb, aw_delay, w_delay, cycle);
    axi_wait(id);
    resp = axi.result[id].resp;
  endtask

  // A read with a value written here by hand, besides the model's own check
  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what,
                             bit [31:0] mask = 32'hFFFF_FFFF, bit [1:0] expected_resp = RESP_OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == expected_resp && (data & mask) == (expected & mask),
          $sformatf("%s: read %03h gave %h resp %b, expected %h (mask %h) resp %b",
                    what, addr, data, resp, expected, mask, expected_resp));
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, string what,
                              bit [1:0] expected_resp = RESP_OKAY, int aw_delay = 0, int w_delay = 0);
    bit [1:0] resp;
    axi_write(addr, data, strb, resp, aw_delay, w_delay);
    check(resp == expected_resp,
          $sformatf("%s: write %03h <= %h strb %b gave resp %b, expected %b", what, addr, data, strb, resp, expected_resp));
  endtask

  // Counters and ERROR against the model, which knows their value at every edge
  task automatic check_counters(string what);
    bit [11:0] addrs [5];
    int unsigned checks_before;
    addrs = '{A_CNT_REPLAY, A_CNT_CONFLICT, A_CNT_WB_CONFLICT, A_CNT_WB_DROP, A_ERROR};
    checks_before = reg_checks;
    foreach (addrs[k]) begin
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(addrs[k], data, resp);
    end
    check(reg_checks >= checks_before + 5, $sformatf("%s: counters not all checked by the model", what));
  endtask

  task automatic clear_counters();
    write_expect(A_CNT_REPLAY, 32'h0, 4'hF, "clear CNT_REPLAY");
    write_expect(A_CNT_CONFLICT, 32'h0, 4'h1, "clear CNT_CONFLICT");
    write_expect(A_CNT_WB_CONFLICT, 32'h0, 4'h2, "clear CNT_WB_CONFLICT");
    write_expect(A_CNT_WB_DROP, 32'h0, 4'h8, "clear CNT_WB_DROP");
    write_expect(A_ERROR, 32'h3, 4'h1, "clear ERROR");
  endtask

  task automatic set_force_replay(bit on);
    write_expect(A_CONFIG, {30'b0, on, 1'b1}, 4'h1, "CONFIG.FORCE_REPLAY");
  endtask

  // Resets

  task automatic wait_ready(int limit = 100);
    int waited;
    waited = 0;
    while (ready !== 1'b1 || !cur_ready) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("ready did not rise");
        return;
      end
    end
  endtask

  // Both resets from the start of simulation, then the AXI reset released first
  task automatic power_up();
    int core_len;
    core_len = CORE_RESET_CYCLES + int'(rng.below(6));
    rst_n_next = 1'b0;
    axi_rst_n_next = 1'b0;
    run(core_len);
    axi_rst_n_next = 1'b1;
    run(int'(rng.below(3)));
    rst_n_next = 1'b1;
    wait_ready();
    run(2);
  endtask

  // Step to a cycle whose drive point follows an AXI edge (1) or not (0)
  task automatic align_axi(bit after_axi_edge);
    while (clk_axi_en !== after_axi_edge)
      step();
  endtask

  // Write every vector and mask register once, with random data
  task automatic init_registers();
    for (int k = 0; k < 128; k++) begin
      if (k < 64) begin
        put_wb(0, 2 * k, rng.vec());
        put_wb(1, 2 * k + 1, rng.vec());
      end
      put_mwb(k, rng.next64());
      step();
    end
    run(4);
  endtask

  // Read every vector register through both copies and every mask register through both ports
  task automatic read_all_registers();
    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < 64; row += 2) begin
        for (int b = 0; b < 2; b++) begin
          put_req(3 * b, {6'(row), 1'(b)}, pass == 0 ? 14 : 0);
          put_req(3 * b + 1, {6'(row + 1), 1'(b)}, pass == 0 ? 0 : 14);
          put_req(3 * b + 2, {6'(row), 1'(b)}, 1);
        end
        step();
      end
    end
    for (int t = 0; t < 128; t++) begin
      put_mreq(0, t);
      put_mreq(1, 127 - t);
      step();
    end
    run(8);
  endtask

  // Stop the background traffic and let the pipeline drain
  task automatic idle(int n);
    traffic = TRAFFIC_NONE;
    axi_background = 0;
    run(n);
  endtask

  // Results

  task automatic finish_test(int min_operands, int min_mask_operands, int min_tb_checks);
    traffic = TRAFFIC_NONE;
    axi_background = 0;
    run(10);
    if (model.n_opnd_checks < min_operands)
      fail($sformatf("only %0d operands checked, expected at least %0d", model.n_opnd_checks, min_operands));
    if (model.n_mask_opnd_checks < min_mask_operands)
      fail($sformatf("only %0d mask operands checked, expected at least %0d", model.n_mask_opnd_checks, min_mask_operands));
    if (tb_checks + reg_checks < min_tb_checks)
      fail($sformatf("only %0d register and protocol checks, expected at least %0d", tb_checks + reg_checks, min_tb_checks));
    if (model.n_replay_checks == 0)
      fail("no replay checked");
    $display("CHECKS cycles %0d replay %0d mask_replay %0d operands %0d mask_operands %0d unknown_skipped %0d axi_transfers %0d registers %0d other %0d",
             cycle, model.n_replay_checks, model.n_mask_replay_checks, model.n_opnd_checks,
             model.n_mask_opnd_checks, model.n_opnd_unknown, axi.n_transfers, reg_checks, tb_checks);
    if (model.n_test_mode_opnd_checks != 0)
      $display("CHECKS test_mode operands from the memory bypass %0d", model.n_test_mode_opnd_checks);
    if (model.n_test_mode_mask_checks.sum() != 0)
      $display("CHECKS test_mode mask operands: read data register %0d (%0d wrong), bypass stage %0d (%0d wrong), BIST pending %0d (%0d wrong)",
               model.n_test_mode_mask_checks[MASK_TM_READ_REGISTER], model.n_test_mode_mask_errors[MASK_TM_READ_REGISTER],
               model.n_test_mode_mask_checks[MASK_TM_BYPASS], model.n_test_mode_mask_errors[MASK_TM_BYPASS],
               model.n_test_mode_mask_checks[MASK_TM_BIST_PENDING], model.n_test_mode_mask_errors[MASK_TM_BIST_PENDING]);
    if (model.n_top_age_replays != 0)
      $display("CHECKS arbitration replays at age 15 %0d, at most %0d for one slot and bank between its grants at 15",
               model.n_top_age_replays, model.most_top_age_replays);
    if (total_errors() != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Directed stimulus

  // Issue the staged requests, then compare replay two cycles later with a hand-written value
  task automatic issue_expect_replay(bit [NREQ-1:0] expected, string what);
    step();
    run(2);
    check(obs.replay === expected,
          $sformatf("%s: replay %b, expected %b", what, obs.replay, expected));
  endtask

  // One request of the bank granted alone at age 15 in each slot in turn leaves that bank's
  // tie order as given
  task automatic set_tie_order(int bank, int order [NREQ]);
    foreach (order[p]) begin
      put_req(order[p], 100 + bank, 15);
      step();
    end
  endtask

  // The scheduler's loop at the top age: six requests of bank 0 issued every third cycle, the
  // replay read two cycles after each issue, a replayed request issued again at age 15 and a
  // granted slot given a new request at age 0. Every request must be granted after at most
  // 17 replays by arbitration, at most 2 of them at age 15.
  task automatic top_age_reissue(int rounds);
    bit [NREQ-1:0] waiting;
    longint first_issue [NREQ];
    int replays [NREQ];
    int top_replays [NREQ];
    int granted;
    int most;

    read_expect(A_CONFIG, 32'h1, "CONFIG before the top-age reissue loop");
    read_expect(A_STATUS, 32'h1, "STATUS before the top-age reissue loop");
    waiting = '0;
    granted = 0;
    most = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, 2 * i, waiting[i] ? 15 : 0);
      step();
      for (int i = 0; i < NREQ; i++) begin
        if (!waiting[i]) begin
          first_issue[i] = cycle;
          replays[i] = 0;
          top_replays[i] = 0;
        end
      end
      run(2);

      for (int i = 0; i < NREQ; i++) begin
        tb_checks++;
        if (obs.replay[i] === 1'b0) begin
          waiting[i] = 1'b0;
          granted++;
          continue;
        end
        replays[i]++;
        if (waiting[i])
          top_replays[i]++;
        waiting[i] = 1'b1;
        if (replays[i] > most)
          most = replays[i];
        if (replays[i] > 17 || top_replays[i] > 2) begin
          string msg;
          msg = $sformatf("top-age reissue: request %0d (tag %0d) issued in cycle %0d is not granted after %0d replays, %0d of them at age 15 (at most 17 and 2)",
                          i, 2 * i, first_issue[i], replays[i], top_replays[i]);
          fail(msg);
          $error("%s", msg);
        end
      end
    end
    $display("CHECKS top_age_reissue: %0d rounds, %0d requests granted, at most %0d replays of one request",
             rounds, granted, most);
  endtask

  // Scheduler streams in rounds of three cycles. A stream is one slot in one cycle of the
  // round with a tag of its own: it issues a new request at its own age, reads the replay two
  // cycles later and issues a replayed request again in its next round. After the last round
  // only the waiting requests go out again, until they are granted. Every request must be
  // granted after at most 17 replays by arbitration, at most 2 of them at age 15.
  typedef struct {
    int slot;
    int phase;
    int tag;
    int age;
  } stream_t;

  // Age of a replayed request when issued again
  typedef enum int {
    REISSUE_TOP,
    REISSUE_STEP,
    REISSUE_DRAWN
  } reissue_e;

  localparam int DRAIN_ROUNDS = 20;

  task automatic reissue_rounds(string name, stream_t streams [$], int rounds, reissue_e mode);
    int n;
    bit waiting [];
    bit over [];
    bit [3:0] age [];
    longint issued [];
    longint first_issue [];
    int replays [];
    int top_replays [];
    int granted;
    int most;
    int most_top;
    int round;
    int phase;
    bit busy;
    bit coin;
    prf_rng draw;

    // A fixed draw, so that the ages don't depend on the run's seed. In the two-phase
    // sequence under one tie order for both banks, moved by every grant, it gets tag 5
    // replayed five times, four of them at 15.
    draw = new(64'd256);
    n = streams.size();
    waiting = new[n];
    over = new[n];
    age = new[n];
    issued = new[n];
    first_issue = new[n];
    replays = new[n];
    top_replays = new[n];
    for (int k = 0; k < n; k++) begin
      waiting[k] = 1'b0;
      over[k] = 1'b0;
      issued[k] = -1;
    end
    granted = 0;
    most = 0;
    most_top = 0;

    read_expect(A_CONFIG, 32'h1, $sformatf("CONFIG before %s", name));
    read_expect(A_STATUS, 32'h1, $sformatf("STATUS before %s", name));
    round = 0;
    phase = 0;
    busy = 1'b1;
    while (busy) begin
      for (int k = 0; k < n; k++) begin
        if (streams[k].phase != phase)
          continue;
        if (!waiting[k]) begin
          if (round >= rounds)
            continue;
          age[k] = 4'(streams[k].age);
          replays[k] = 0;
          top_replays[k] = 0;
          over[k] = 1'b0;
          first_issue[k] = cycle + 1;
        end
        put_req(streams[k].slot, streams[k].tag, age[k]);
        issued[k] = cycle + 1;
      end
      step();

      for (int k = 0; k < n; k++) begin
        int slot;
        if (issued[k] != cycle - 2)
          continue;
        issued[k] = -1;
        slot = streams[k].slot;
        tb_checks++;
        if (obs.replay[slot] === 1'b0) begin
          waiting[k] = 1'b0;
          granted++;
          continue;
        end
        replays[k]++;
        if (age[k] == 4'd15)
          top_replays[k]++;
        waiting[k] = 1'b1;
        if (replays[k] > most)
          most = replays[k];
        if (top_replays[k] > most_top)
          most_top = top_replays[k];
        if (!over[k] && (replays[k] > 17 || top_replays[k] > 2)) begin
          string msg;
          over[k] = 1'b1;
          msg = $sformatf("%s: request in slot %0d (tag %0d) issued in cycle %0d is not granted after %0d replays, %0d of them at age 15 (at most 17 and 2)",
                          name, slot, streams[k].tag, first_issue[k], replays[k], top_replays[k]);
          fail(msg);
          $error("%s", msg);
        end
        coin = draw.chance(50);
        case (mode)
          REISSUE_TOP: age[k] = 4'd15;
          REISSUE_STEP: age[k] = age[k] == 4'd15 ? 4'd15 : age[k] + 4'd1;
          default: age[k] = coin || age[k] == 4'd15 ? 4'd15 : age[k] + 4'd1;
        endcase
      end

      phase++;
      if (phase == 3) begin
        phase = 0;
        round++;
      end
      busy = round < rounds;
      for (int k = 0; k < n; k++)
        busy = busy || waiting[k] || issued[k] >= 0;
      if (round >= rounds + DRAIN_ROUNDS)
        busy = 1'b0;
    end
    for (int k = 0; k < n; k++)
      check(!waiting[k] && issued[k] < 0,
            $sformatf("%s: request in slot %0d (tag %0d) issued in cycle %0d still not granted %0d rounds after the last",
                      name, streams[k].slot, streams[k].tag, first_issue[k], DRAIN_ROUNDS));
    $display("CHECKS %s: %0d rounds, %0d requests granted, at most %0d replays of one request, %0d at age 15",
             name, rounds, granted, most, most_top);
  endtask

  // Five tags of bank 0 in cycle 3k, slot 4 idle, and a new request in slot 5 in 3k+1, of
  // bank 1 or of bank 0 (tag 12), whose grants at age 0 must leave bank 0's order alone
  task automatic tie_sequence_shared_slot(int rounds, int other_tag);
    stream_t streams [$];
    int slots [5];
    slots = '{0, 1, 2, 3, 5};
    foreach (slots[k])
      streams.push_back(stream_t'{slots[k], 0, 2 * slots[k], 0});
    streams.push_back(stream_t'{5, 1, other_tag, 0});
    reissue_rounds($sformatf("tie_sequence_1 (bank 0, slot 5 shared with tag %0d)", other_tag), streams, rounds, REISSUE_TOP);
  endtask

  // The same in bank 1 on slots 1 to 4 and 0, with a new request of bank 0 at age 3 in slot 0
  // in 3k+2
  task automatic tie_sequence_other_bank(int rounds);
    stream_t streams [$];
    int slots [5];
    slots = '{1, 2, 3, 4, 0};
    foreach (slots[k])
      streams.push_back(stream_t'{slots[k], 0, 2 * k + 1, 0});
    streams.push_back(stream_t'{0, 2, 20, 3});
    reissue_rounds("tie_sequence_2 (bank 1, slot 0 shared)", streams, rounds, REISSUE_TOP);
  endtask

  // Every slot in both banks: bank 0 in 3k from age 0, bank 1 in 3k+1 from age 13
  task automatic tie_sequence_two_phases(int rounds, reissue_e mode);
    stream_t streams [$];
    string again;
    for (int i = 0; i < NREQ; i++)
      streams.push_back(stream_t'{i, 0, 2 * i, 0});
    for (int i = 0; i < NREQ; i++)
      streams.push_back(stream_t'{i, 1, 2 * i + 1, 13});
    case (mode)
      REISSUE_TOP: again = "again at 15";
      REISSUE_STEP: again = "again one age older";
      default: again = "again at 15 or one age older, drawn";
    endcase
    reissue_rounds({"tie_sequence_3 (both banks, ", again, ")"}, streams, rounds, mode);
  endtask

  // Reads of one tag in every cycle around a run of write-backs to it
  task automatic write_offsets(int tag, int bus_sel);
    int writes [6];
    writes = '{8, 9, 10, 12, 13, 17};
    for (int j = 0; j < 28; j++) begin
      put_req(j % NREQ, tag, j % 15);
      if (j % 3 == 0)
        put_req((j + 1) % NREQ, tag, 14);
      foreach (writes[k]) begin
        if (writes[k] == j) begin
          int bus;
          bus = bus_sel < 2 ? bus_sel : k % 2;
          put_wb(bus, tag, rng.vec());
        end
      end
      step();
    end
    run(8);
  endtask

  // Sustained workload
  task automatic test_workload();
    int window;
    int unsigned operands_before;
    int unsigned writes_before;
    int unsigned replays_before;
    real start_ns;
    real end_ns;
    int read_latency;
    int bypass_latency;
    bit [6:0] tag;
    bit [VW-1:0] value;
    longint request_cycle;
    longint data_cycle;

    window = 3000;
    power_up();
    init_registers();
    axi_background = 5;
    traffic = TRAFFIC_WORKLOAD;
    run(20);

    // Throughput window
    operands_before = model.n_opnd_checks;
    writes_before = model.n_wb_written;
    replays_before = model.n_replays;
    start_ns = $realtime;
    run(window);
    end_ns = $realtime;
    check(model.n_replays == replays_before,
          $sformatf("%0d requests replayed in the workload", model.n_replays - replays_before));
    $display("FIGURE operands_per_cycle %0.3f", real'(model.n_opnd_checks - operands_before) / real'(window));
    $display("FIGURE writebacks_per_cycle %0.3f", real'(model.n_wb_written - writes_before) / real'(window));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);

    // Read latency: one new value, read on every operand port at once
    traffic = TRAFFIC_NONE;
    axi_background = 0;
    run(10);
    tag = 7'd42;
    value = rng.vec();
    put_wb(0, tag, value);
    step();
    run(6);
    for (int i = 0; i < NREQ; i++)
      put_req(i, tag, i);
    step();
    request_cycle = cycle;
    read_latency = -1;
    for (int k = 0; k < 12; k++) begin
      step();
      if (read_latency < 0 && obs.opnd[0] === value && obs.opnd[1] === value && obs.opnd[2] === value &&
          obs.opnd[3] === value && obs.opnd[4] === value && obs.opnd[5] === value)
        read_latency = int'(cycle - request_cycle);
    end
    check(read_latency > 0, "read probe never reached the operand pins");
    $display("FIGURE read_latency_cycles %0d", read_latency);

    // Bypass latency: dependent reads from six cycles before the data to two after it
    tag = 7'd77;
    value = rng.vec();
    data_cycle = 0;
    bypass_latency = -1;
    for (int j = 0; j < 20; j++) begin
      if (j <= 8)
        put_req(1, tag, 3);
      if (j == 5)
        put_wb(j % 2, tag, value);
      step();
      if (j == 6)
        data_cycle = cycle;
      if (bypass_latency < 0 && data_cycle != 0 && obs.opnd[1] === value)
        bypass_latency = int'(cycle - data_cycle);
    end
    check(bypass_latency > 0, "bypass probe never reached the operand pins");
    $display("FIGURE bypass_latency_cycles %0d", bypass_latency);

    idle(10);
    check_counters("after the workload");
    finish_test(window * NREQ, window * NMASK, 5);
  endtask

  // Random requests that stay in their slots: a replayed request is issued again in its own
  // slot once its replay has been seen, and the slot issues nothing else meanwhile. It comes
  // one to three ages older or at 15, or with to_top always at 15, when each slot also has a
  // tag of its own and most requests go to bank 0 in one round every third cycle. Every
  // request must be granted after at most 17 replays by arbitration, at most 2 of them at
  // age 15. A cycle whose every request is replayed was refused, and its replays don't count.
  task automatic held_requests(int cycles, bit to_top);
    bit [6:0] tags [NREQ];
    int phase [NREQ];
    bit [6:0] tag [NREQ];
    bit [3:0] age [NREQ];
    longint issued [NREQ];
    longint first_issue [NREQ];
    bit [NREQ-1:0] again;
    int replays [NREQ];
    int top_replays [NREQ];
    int granted;
    int most;
    int most_top;

    foreach (tags[k])
      tags[k] = {6'(10 * k + int'(rng.below(10))), 1'(rng.chance(to_top ? 10 : 25))};
    foreach (issued[i]) begin
      issued[i] = -1;
      phase[i] = rng.chance(to_top ? 90 : 70) ? 0 : 1 + int'(rng.below(2));
    end
    again = '0;
    granted = 0;
    most = 0;
    most_top = 0;
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < NREQ; i++) begin
        int pick;
        if (again[i]) begin
          put_req(i, tag[i], age[i]);
          again[i] = 1'b0;
          issued[i] = cycle + 1;
        end
        else if (issued[i] < 0 && n < cycles - 3 && (cycle + 1) % 3 == phase[i] && rng.chance(to_top ? 90 : 80)) begin
          pick = int'(rng.below(4));
          tag[i] = tags[to_top ? i : pick];
          age[i] = 4'(rng.below(15));
          replays[i] = 0;
          top_replays[i] = 0;
          first_issue[i] = cycle + 1;
          put_req(i, tag[i], age[i]);
          issued[i] = cycle + 1;
        end
      end
      step();

      for (int i = 0; i < NREQ; i++) begin
        bit [NREQ-1:0] valid;
        int step_up;
        if (issued[i] != cycle - 2)
          continue;
        issued[i] = -1;
        valid = stim_history[(cycle - 2) & 3].req_valid;
        tb_checks++;
        if (obs.replay[i] === 1'b0) begin
          granted++;
          continue;
        end
        step_up = 1 + int'(rng.below(3));
        if ((obs.replay & valid) !== valid) begin
          replays[i]++;
          if (age[i] == 4'd15)
            top_replays[i]++;
        end
        if (replays[i] > most)
          most = replays[i];
        if (top_replays[i] > most_top)
          most_top = top_replays[i];
        if (replays[i] > 17 || top_replays[i] > 2) begin
          string msg;
          msg = $sformatf("held requests: request %0d (tag %0d) issued in cycle %0d is not granted after %0d replays, %0d of them at age 15 (at most 17 and 2)",
                          i, tag[i], first_issue[i], replays[i], top_replays[i]);
          fail(msg);
          $error("%s", msg);
        end
        age[i] = to_top || age[i] >= 4'd13 ? 4'd15 : age[i] + 4'(step_up);
        again[i] = 1'b1;
      end
    end
    run(3);
    $display("CHECKS held_requests %0s: %0d cycles, %0d requests granted, at most %0d replays of one request, %0d at age 15",
             to_top ? "at the top age" : "from any age", cycles, granted, most, most_top);
  endtask

  // Random traffic with bank conflicts, equal tags and ages, and FORCE_REPLAY toggled
  task automatic test_random();
    int sizes [6];
    int ages [4];
    sizes = '{3, 4, 5, 8, 12, 16};
    ages = '{0, 1, 3, 14};
    power_up();
    init_registers();
    axi_background = 8;
    background_writes = 40;
    traffic = TRAFFIC_RANDOM;
    wb_conflict_percent = 5;
    for (int phase = 0; phase < 8; phase++) begin
      pool_size = sizes[rng.below(6)];
      age_max = ages[rng.below(4)];
      req_percent = rng.range(40, 95);
      wb_percent = rng.range(30, 90);
      mask_percent = rng.range(20, 80);
      run(200);
      if (phase == 2 || phase == 5) begin
        set_force_replay(1'b1);
        run(rng.range(30, 80));
        set_force_replay(1'b0);
      end
    end

    // Requests held in their slots until granted, as the scheduler holds them
    traffic = TRAFFIC_NONE;
    held_requests(400, 1'b0);
    held_requests(400, 1'b1);
    idle(12);
    check_counters("after random traffic");
    check(model.n_replays > 0, "random traffic produced no replay");
    finish_test(4000, 500, 5);
  endtask

  // Directed cases
  task automatic test_directed();
    bit [6:0] t0;
    bit [6:0] t1;
    bit [6:0] tags [6];

    power_up();
    init_registers();

    // From the reset's tie orders, before any other request
    top_age_reissue(48);

    // The tie sequences, each from the reset's orders
    core_reset_shortest();
    init_registers();
    tie_sequence_shared_slot(48, 1);
    core_reset_shortest();
    init_registers();
    tie_sequence_shared_slot(48, 12);
    core_reset_shortest();
    init_registers();
    tie_sequence_other_bank(48);
    core_reset_shortest();
    init_registers();
    tie_sequence_two_phases(48, REISSUE_TOP);
    core_reset_shortest();
    init_registers();
    tie_sequence_two_phases(48, REISSUE_STEP);
    core_reset_shortest();
    init_registers();
    tie_sequence_two_phases(48, REISSUE_DRAWN);

    // Back-to-back writes of one tag, read at every offset
    write_offsets(7'd10, 0);
    write_offsets(7'd11, 1);
    write_offsets(7'd20, 2);
    write_offsets(7'd21, 2);

    // Equal tags form one group and are all granted
    for (int i = 0; i < NREQ; i++)
      put_req(i, 7'd30, i);
    issue_expect_replay(6'b000000, "six requests of one tag");

    // Groups take their oldest member: A (0, 1), B (2, 3), C (4, 5) in bank 0
    put_req(0, 7'd32, 3);
    put_req(1, 7'd32, 9);
    put_req(2, 7'd34, 8);
    put_req(3, 7'd34, 8);
    put_req(4, 7'd36, 1);
    put_req(5, 7'd36, 9);
    issue_expect_replay(6'b001100, "groups A(3,9) B(8,8) C(1,9)");

    // Equal ages go by the bank's tie order, which grants below 15 leave alone
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, 2 * i + 40, 7);
      issue_expect_replay(6'b111100, $sformatf("six tags of bank 0, equal ages below 15, round %0d", round));
    end

    // At the top age the slots granted move behind the others, so requests 4 and 5 are
    // replayed twice, the bound, before their grant
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, 2 * i + 40, 15);
      issue_expect_replay(round == 0 ? 6'b111100 : round == 1 ? 6'b110011 : 6'b001111,
                          $sformatf("six tags of bank 0 at age 15, round %0d", round));
    end

    // Each bank keeps its own order: three tags per bank at 15
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    set_tie_order(1, '{0, 1, 2, 3, 4, 5});
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, i + 60, 15);
      issue_expect_replay(round == 0 ? 6'b110000 : round == 1 ? 6'b001100 : 6'b000011,
                          $sformatf("three tags per bank at age 15, round %0d", round));
    end

    // Grants at 15 in bank 1 leave bank 0's order alone, and so do grants below 15 in bank 0.
    // The arbiter clocks its orders only in cycles that hold a request at 15, so slot 5 brings
    // one of bank 1 beside the grants at 14.
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    put_req(0, 7'd61, 15);
    put_req(1, 7'd63, 15);
    issue_expect_replay(6'b000000, "slots 0 and 1 at age 15 in bank 1");
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 40, 15);
    issue_expect_replay(6'b111100, "six tags of bank 0 at age 15 after grants of slots 0 and 1 in bank 1");
    put_req(2, 7'd44, 14);
    put_req(3, 7'd46, 14);
    put_req(5, 7'd61, 15);
    issue_expect_replay(6'b000000, "slots 2 and 3 at age 14 in bank 0, slot 5 at 15 in bank 1");
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 40, 15);
    issue_expect_replay(6'b110011, "six tags of bank 0 at age 15 after grants of slots 2 and 3 at age 14");
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 41, 14 - i / 2);
    issue_expect_replay(6'b111100, "six tags of bank 1, ages in pairs");

    // Group tie: requests 0 (A, 9), 1 (C, 5), 3 (B, 8), 4 (C, 8) in one bank. C ranks by
    // request 4, which goes after request 3 in the index order and before it reversed.
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    put_req(0, 7'd50, 9);
    put_req(1, 7'd54, 5);
    put_req(3, 7'd52, 8);
    put_req(4, 7'd54, 8);
    issue_expect_replay(6'b010010, "group tie in bank 0");
    set_tie_order(0, '{5, 4, 3, 2, 1, 0});
    put_req(0, 7'd50, 9);
    put_req(1, 7'd54, 5);
    put_req(3, 7'd52, 8);
    put_req(4, 7'd54, 8);
    issue_expect_replay(6'b001000, "group tie in bank 0, tie order 5 4 3 2 1 0");
    set_tie_order(1, '{0, 1, 2, 3, 4, 5});
    set_tie_order(0, '{5, 4, 3, 2, 1, 0});
    put_req(0, 7'd51, 9);
    put_req(1, 7'd55, 5);
    put_req(2, 7'd50, 0);
    put_req(3, 7'd53, 8);
    put_req(4, 7'd55, 8);
    put_req(5, 7'd52, 0);
    issue_expect_replay(6'b010010, "group tie in bank 1, bank 0 with two tags and reversed order");
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    put_req(0, 7'd50, 8);
    put_req(1, 7'd54, 8);
    put_req(3, 7'd52, 8);
    put_req(4, 7'd54, 8);
    issue_expect_replay(6'b001000, "group tie with all ages equal");
    set_tie_order(0, '{5, 4, 3, 2, 1, 0});
    put_req(0, 7'd50, 8);
    put_req(1, 7'd54, 8);
    put_req(3, 7'd52, 8);
    put_req(4, 7'd54, 8);
    issue_expect_replay(6'b000001, "group tie with all ages equal, tie order 5 4 3 2 1 0");

    // A refused cycle leaves the tie order as it is, even at 15
    set_tie_order(0, '{0, 1, 2, 3, 4, 5});
    set_force_replay(1'b1);
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 40, 15);
    issue_expect_replay(6'b111111, "six tags of bank 0 at age 15 refused by FORCE_REPLAY");
    set_force_replay(1'b0);
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i + 40, 15);
    issue_expect_replay(6'b111100, "six tags of bank 0 at age 15 after a refused cycle");

    // Invalid requests never replay, whatever their tag
    put_req(0, 7'd2, 1);
    put_req(1, 7'd4, 2);
    put_req(2, 7'd6, 3);
    stim.req_valid = 6'b000111;
    stim.req_tag[5] = 7'd8;
    stim.req_age[5] = 4'd14;
    issue_expect_replay(6'b000001, "three tags in bank 0 and an invalid fourth");

    // Random small cases against the grant rule
    for (int k = 0; k < 200; k++) begin
      for (int i = 0; i < NREQ; i++) begin
        tags[i][6:3] = 4'b0000;
        tags[i][2:1] = 2'(rng.below(4));
        tags[i][0] = 1'(rng.below(2));
        if (rng.chance(80))
          put_req(i, tags[i], int'(rng.below(4)));
      end
      step();
    end
    run(8);

    // Two write-backs to one bank: bus 1 is neither written nor bypassed
    clear_counters();
    t0 = 7'd70;
    t1 = 7'd72;
    for (int j = 0; j < 24; j++) begin
      put_req(0, t0, 1);
      put_req(1, t1, 2);
      if (j == 8 || j == 11) begin
        put_wb(0, t0, rng.vec());
        put_wb(1, t1, rng.vec());
      end
      if (j == 9) begin
        put_wb(0, t1, rng.vec());
        put_wb(1, t1, rng.vec());
      end
      step();
    end
    idle(10);
    check(model.regs.count[C_WB_CONFLICT] == 3, "bench expects three write-back conflicts");
    read_expect(A_ERROR, 32'h1, "ERROR after write-back conflicts");
    read_expect(A_CNT_WB_CONFLICT, 32'd3, "CNT_WB_CONFLICT after three conflicts");
    read_expect(A_CNT_WB_DROP, 32'd0, "CNT_WB_DROP after write-back conflicts");
    write_expect(A_ERROR, 32'h1, 4'h1, "clear ERROR.WB_CONFLICT");
    read_expect(A_ERROR, 32'h0, "ERROR after clearing");

    // A conflict on bank 1
    for (int j = 0; j < 16; j++) begin
      put_req(2, 7'd91, 0);
      put_req(3, 7'd93, 0);
      if (j == 6) begin
        put_wb(0, 7'd93, rng.vec());
        put_wb(1, 7'd91, rng.vec());
      end
      step();
    end
    idle(10);
    read_expect(A_CNT_WB_CONFLICT, 32'd4, "CNT_WB_CONFLICT after a bank 1 conflict");
    check_counters("after the directed cases");
    finish_test(300, 0, 12);
  endtask

  // Core reset at one AXI phase and length, in mid-traffic, with a CONFIG write issued
  // that many cycles before it
  task automatic reset_core_mid_traffic(bit phase, int length, bit [31:0] config_value, int ahead);
    int id;
    int held_write;
    int held_read;
    bit [6:0] tag;
    bit [6:0] mask_tag;

    traffic = TRAFFIC_RANDOM;
    axi_background = 0;
    run(60);
    idle(12);
    check_counters("before the core reset");
    check(model.regs.count[C_REPLAY] != 0, "no replays counted before the core reset");

    // First accesses after reset: a write-back and reads of its tag in the first cycle of ready
    tag = 7'(rng.below(128));
    mask_tag = 7'(rng.below(128));
    on_ready_stim = '0;
    on_ready_stim.wb_valid = 2'b01;
    on_ready_stim.wb_tag[0] = tag;
    on_ready_stim.req_valid = 6'b100001;
    on_ready_stim.req_tag[0] = tag;
    on_ready_stim.req_tag[5] = tag;
    on_ready_stim.mask_wb_valid = 1'b1;
    on_ready_stim.mask_wb_tag = mask_tag;
    on_ready_stim.mask_req_valid = 2'b11;
    on_ready_stim.mask_req_tag = {mask_tag, mask_tag};
    on_ready_wb_data[0] = rng.vec();
    on_ready_mwb_data = rng.next64();

    // Traffic up to the reset, and conflicting traffic while ready is low
    traffic = TRAFFIC_RANDOM;
    run(5);
    id = axi.push_write(A_CONFIG, config_value, 4'hF, 0, 0, cycle);
    run(ahead);
    align_axi(phase);
    rst_n_next = 1'b0;
    step();
    traffic_while_not_ready = 1'b1;

    // A write and a read that wait for the core, offered one AXI cycle apart
    held_write = axi.push_write(A_CONFIG, config_value, 4'hF, 0, 0, cycle);
    run(2);
    held_read = axi.push_read(A_ID, cycle);
    run(length - 3);
    rst_n_next = 1'b1;
    on_ready_armed = 1'b1;
    axi_wait(id);
    check(axi.result[id].resp == RESP_OKAY && !axi.result[id].aborted, "CONFIG write across the core reset did not complete");
    axi_wait(held_write);
    check(axi.result[held_write].resp == RESP_OKAY && !axi.result[held_write].aborted,
          "CONFIG write held over the core reset did not complete");
    axi_wait(held_read);
    check(axi.result[held_read].resp == RESP_OKAY && axi.result[held_read].data == ID_VALUE,
          "ID read held over the core reset");
    wait_ready();
    traffic = TRAFFIC_NONE;
    traffic_while_not_ready = 1'b0;
    run(10);
    check(!on_ready_armed && on_ready_cycle == ready_high_from,
          $sformatf("first access after the core reset in cycle %0d, ready expected from %0d", on_ready_cycle, ready_high_from));

    // Nothing issued while ready was low has been counted, and CONFIG kept its value
    check_counters("after the core reset");
    read_expect(A_CONFIG, config_value, "CONFIG across a core reset");
    write_expect(A_CONFIG, 32'h1, 4'h1, "CONFIG.CNT_EN on");
    init_registers();
    traffic = TRAFFIC_RANDOM;
    run(80);
    traffic = TRAFFIC_NONE;
  endtask

  // AXI reset alone for its minimum length, a number of AXI cycles into a transfer: a CONFIG
  // write, a read, or a counter clear that still acts if its handshake came first
  task automatic reset_axi_mid_transfer(int offset, int kind);
    int id;
    write_expect(A_CONFIG, 32'h3, 4'h1, "CONFIG.FORCE_REPLAY on before the AXI reset");
    run(20);
    case (kind)
      0: id = axi.push_write(A_CONFIG, 32'h3, 4'hF, offset % 2, 0, cycle);
      1: id = axi.push_read(A_ID, cycle);
      default: id = axi.push_write(A_CNT_REPLAY, 32'h0, 4'h1, 0, offset % 2, cycle);
    endcase
    align_axi(1'b1);
    run(2 * offset);
    align_axi(1'b1);
    axi_rst_n_next = 1'b0;
    step();
    run(AXI_RESET_CYCLES - 1);
    align_axi(1'b1);
    axi_rst_n_next = 1'b1;
    step();

    // An access in the first AXI cycle after the reset
    id = axi.push_read(A_CONFIG, cycle);
    step();
    axi_wait(id);
    check(axi.result[id].resp == RESP_OKAY && axi.result[id].data == 32'h1,
          $sformatf("CONFIG read first after the AXI reset gave %h resp %b", axi.result[id].data, axi.result[id].resp));
    check(axi.result[id].accept_cycle - axi.result[id].issue_cycle <= 8,
          $sformatf("first read after the AXI reset accepted %0d cycles after it was issued",
                    axi.result[id].accept_cycle - axi.result[id].issue_cycle));
    run(30);
  endtask

  // Both resets at an offset into a transfer between the clock domains
  task automatic reset_both_in_transfer(int offset);
    int id;
    bit write;
    write = offset % 2 == 0;
    traffic = TRAFFIC_RANDOM;
    run(20);
    if (write)
      id = axi.push_write(A_ERROR, 32'h3, 4'h1, 0, offset % 3, cycle);
    else
      id = axi.push_read(A_CNT_REPLAY, cycle);
    run(offset);
    rst_n_next = 1'b0;
    step();
    align_axi(1'b1);
    axi_rst_n_next = 1'b0;
    run(AXI_RESET_CYCLES);
    axi_rst_n_next = 1'b1;
    traffic = TRAFFIC_NONE;
    while (rst_low_run < CORE_RESET_CYCLES)
      step();
    rst_n_next = 1'b1;
    step();
    check(axi.result[id].done, "transfer in flight across both resets neither completed nor dropped");

    // First access after both resets waits for the core
    id = axi.push_read(A_ID, cycle);
    axi_wait(id);
    check(axi.result[id].resp == RESP_OKAY && axi.result[id].data == ID_VALUE, "ID read after both resets");
    wait_ready();
    read_expect(A_CONFIG, 32'h1, "CONFIG after both resets");
    check_counters("after both resets");
    init_registers();
  endtask

  task automatic test_reset();
    power_up();

    // Both resets from the start state were applied by power_up; first accesses now
    read_expect(A_ID, ID_VALUE, "ID after power-up");
    read_expect(A_STATUS, 32'h1, "STATUS after power-up");
    check_counters("after power-up");
    init_registers();

    // Core reset alone at both AXI phases, at the minimum length and one longer
    reset_core_mid_traffic(1'b0, CORE_RESET_CYCLES, 32'h0, 0);
    reset_core_mid_traffic(1'b1, CORE_RESET_CYCLES, 32'h0, 3);
    reset_core_mid_traffic(1'b0, CORE_RESET_CYCLES + 1, 32'h1, 5);
    reset_core_mid_traffic(1'b1, CORE_RESET_CYCLES + 1, 32'h2, 8);

    // AXI reset alone, vector traffic running through it
    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < 6; k++)
      reset_axi_mid_transfer(k, k % 3);
    traffic = TRAFFIC_NONE;
    idle(10);
    check_counters("after the AXI resets");

    // Both together in every cycle of a transfer
    for (int k = 0; k < 10; k++)
      reset_both_in_transfer(k);

    traffic = TRAFFIC_RANDOM;
    run(100);
    finish_test(1500, 200, 40);
  endtask

  // Register map and AXI4-Lite protocol
  task automatic test_axi();
    bit [11:0] unmapped [7];
    bit [11:0] unaligned [10];
    int id_write;
    int id_read;

    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h100, 12'h400, 12'h800, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00D, 12'h011, 12'h021, 12'hFFF};
    power_up();

    // Reset values
    read_expect(A_ID, ID_VALUE, "ID");
    read_expect(A_CONFIG, 32'h1, "CONFIG reset value");
    read_expect(A_STATUS, 32'h1, "STATUS reset value");
    read_expect(A_ERROR, 32'h0, "ERROR reset value");
    read_expect(A_CNT_REPLAY, 32'h0, "CNT_REPLAY reset value");
    read_expect(A_CNT_CONFLICT, 32'h0, "CNT_CONFLICT reset value");
    read_expect(A_CNT_WB_CONFLICT, 32'h0, "CNT_WB_CONFLICT reset value");
    read_expect(A_CNT_WB_DROP, 32'h0, "CNT_WB_DROP reset value");
    read_expect(A_BIST_CTRL, 32'h0, "BIST_CTRL reads zero");
    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS reset value");

    // Read-only registers ignore writes
    write_expect(A_ID, 32'h0, 4'hF, "write to ID");
    read_expect(A_ID, ID_VALUE, "ID after a write");
    write_expect(A_STATUS, 32'hFFFF_FFFF, 4'hF, "write to STATUS");
    read_expect(A_STATUS, 32'h1, "STATUS after a write");
    write_expect(A_BIST_STATUS, 32'hFFFF_FFFF, 4'hF, "write to BIST_STATUS");
    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS after a write");

    // CONFIG: two bits in byte 0
    write_expect(A_CONFIG, 32'h0, 4'hF, "CONFIG <= 0");
    read_expect(A_CONFIG, 32'h0, "CONFIG after 0");
    write_expect(A_CONFIG, 32'hFFFF_FFFF, 4'hF, "CONFIG <= all ones");
    read_expect(A_CONFIG, 32'h3, "CONFIG after all ones");
    write_expect(A_CONFIG, 32'hFFFF_FFFC, 4'hF, "CONFIG <= FFFFFFFC");
    read_expect(A_CONFIG, 32'h0, "CONFIG after FFFFFFFC");
    write_expect(A_CONFIG, 32'h3, 4'hE, "CONFIG <= 3 without wstrb[0]");
    read_expect(A_CONFIG, 32'h0, "CONFIG after a write without wstrb[0]");
    write_expect(A_CONFIG, 32'h2, 4'h1, "CONFIG <= 2 with wstrb[0] only");
    read_expect(A_CONFIG, 32'h2, "CONFIG after 2");

    // FORCE_REPLAY replays every valid request and mask request
    traffic = TRAFFIC_RANDOM;
    run(40);
    traffic = TRAFFIC_NONE;
    write_expect(A_CONFIG, 32'h1, 4'h1, "CONFIG <= 1");
    read_expect(A_CONFIG, 32'h1, "CONFIG after 1");

    // Unmapped and unaligned addresses
    foreach (unmapped[k]) begin
      read_expect(unmapped[k], 32'h0, "unmapped read", 32'hFFFF_FFFF, RESP_SLVERR);
      write_expect(unmapped[k], 32'hFFFF_FFFF, 4'hF, "unmapped write", RESP_SLVERR);
    end
    init_registers();
    for (int k = 0; k < 3; k++) begin
      put_req(0, 7'd0, 3);
      put_req(1, 7'd2, 2);
      put_req(2, 7'd4, 1);
      step();
    end
    idle(10);
    check(model.regs.count[C_REPLAY] == 3 && model.regs.count[C_CONFLICT] == 3, "bench expects three replays and conflicts");
    foreach (unaligned[k]) begin
      read_expect(unaligned[k], 32'h0, "unaligned read", 32'hFFFF_FFFF, RESP_SLVERR);
      write_expect(unaligned[k], unaligned[k] == 12'h005 ? 32'h2 : 32'hFFFF_FFFF, 4'hF, "unaligned write", RESP_SLVERR);
    end
    read_expect(A_CONFIG, 32'h1, "CONFIG after unaligned writes");
    read_expect(A_CNT_REPLAY, 32'd3, "CNT_REPLAY after unaligned writes");
    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS after unaligned writes");
    read_expect(A_ERROR, 32'h0, "ERROR after unaligned writes");

    // Counters count
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, 2 * i + 1, i);
      step();
    end
    for (int k = 0; k < 4; k++) begin
      put_wb(0, 2 * k, rng.vec());
      put_wb(1, 2 * k + 8, rng.vec());
      step();
    end
    idle(10);
    check(model.regs.count[C_REPLAY] == 15 && model.regs.count[C_CONFLICT] == 6 && model.regs.count[C_WB_CONFLICT] == 4,
          "bench expects 15 replays, 6 conflict cycles, 4 write-back conflicts");
    check_counters("after counted events");

    // Any write with a wstrb bit set clears a counter, a write without one does not
    write_expect(A_CNT_REPLAY, 32'h0, 4'h0, "CNT_REPLAY write without wstrb");
    read_expect(A_CNT_REPLAY, 32'd15, "CNT_REPLAY after a write without wstrb");
    write_expect(A_CNT_REPLAY, 32'h1234_5678, 4'h4, "CNT_REPLAY cleared by wstrb[2]");
    read_expect(A_CNT_REPLAY, 32'd0, "CNT_REPLAY after clearing");
    write_expect(A_CNT_CONFLICT, 32'h0, 4'h0, "CNT_CONFLICT write without wstrb");
    read_expect(A_CNT_CONFLICT, 32'd6, "CNT_CONFLICT after a write without wstrb");
    write_expect(A_CNT_CONFLICT, 32'hFFFF_FFFF, 4'h8, "CNT_CONFLICT cleared by wstrb[3]");
    read_expect(A_CNT_CONFLICT, 32'd0, "CNT_CONFLICT after clearing");
    write_expect(A_CNT_WB_CONFLICT, 32'h0, 4'h0, "CNT_WB_CONFLICT write without wstrb");
    read_expect(A_CNT_WB_CONFLICT, 32'd4, "CNT_WB_CONFLICT after a write without wstrb");
    write_expect(A_CNT_WB_CONFLICT, 32'h1, 4'h2, "CNT_WB_CONFLICT cleared by wstrb[1]");
    read_expect(A_CNT_WB_CONFLICT, 32'd0, "CNT_WB_CONFLICT after clearing");
    write_expect(A_CNT_WB_DROP, 32'h0, 4'h1, "CNT_WB_DROP cleared by wstrb[0]");
    read_expect(A_CNT_WB_DROP, 32'd0, "CNT_WB_DROP after clearing");

    // Counting stops while CNT_EN is 0
    write_expect(A_CONFIG, 32'h0, 4'h1, "CONFIG.CNT_EN off");
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < NREQ; i++)
        put_req(i, 2 * i, i);
      put_wb(0, 20, rng.vec());
      put_wb(1, 22, rng.vec());
      step();
    end
    idle(10);
    check_counters("with CNT_EN off");
    read_expect(A_CNT_REPLAY, 32'd0, "CNT_REPLAY with CNT_EN off");
    write_expect(A_CONFIG, 32'h1, 4'h1, "CONFIG.CNT_EN on");
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i, i);
    step();
    idle(10);
    read_expect(A_CNT_REPLAY, 32'd4, "CNT_REPLAY with CNT_EN on again");
    read_expect(A_CNT_CONFLICT, 32'd1, "CNT_CONFLICT with CNT_EN on again");

    // ERROR is write-one-to-clear, by wstrb[0]
    read_expect(A_ERROR, 32'h1, "ERROR.WB_CONFLICT set");
    write_expect(A_ERROR, 32'h0, 4'h1, "ERROR <= 0");
    read_expect(A_ERROR, 32'h1, "ERROR after writing 0");
    write_expect(A_ERROR, 32'h1, 4'hE, "ERROR <= 1 without wstrb[0]");
    read_expect(A_ERROR, 32'h1, "ERROR after a write without wstrb[0]");
    write_expect(A_ERROR, 32'h2, 4'h1, "ERROR <= 2");
    read_expect(A_ERROR, 32'h1, "ERROR after clearing the other bit");
    write_expect(A_ERROR, 32'hFFFF_FFFD, 4'h1, "ERROR <= FFFFFFFD");
    read_expect(A_ERROR, 32'h0, "ERROR after clearing WB_CONFLICT");

    // Register writes against events at every cycle around their handshake: a write-back
    // conflict against an ERROR clear, a counter clear and a change of CNT_EN
    for (int k = 0; k < 10; k++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int id;
        case (kind)
          0: id = axi.push_write(A_ERROR, 32'h1, 4'h1, 0, 0, cycle);
          1: id = axi.push_write(A_CNT_WB_CONFLICT, 32'h0, 4'h1, 0, 0, cycle);
          2: id = axi.push_write(A_CONFIG, 32'h0, 4'h1, 0, 0, cycle);
          default: id = axi.push_write(A_CONFIG, 32'h1, 4'h1, 0, 0, cycle);
        endcase
        run(k);
        put_wb(0, 2 * k, rng.vec());
        put_wb(1, 2 * k + 20, rng.vec());
        for (int i = 0; i < NREQ; i++)
          put_req(i, 2 * i + 1, i);
        step();
        axi_wait(id);
        idle(6);
        check_counters($sformatf("register write %0d with an event %0d cycles after it", kind, k));
      end
    end

    // BIST_CTRL starts nothing without wstrb[0] or without bit 0
    write_expect(A_BIST_CTRL, 32'h1, 4'hE, "BIST_CTRL.START without wstrb[0]");
    write_expect(A_BIST_CTRL, 32'hFFFF_FFFE, 4'hF, "BIST_CTRL without START");
    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS after writes that start nothing");
    read_expect(A_BIST_CTRL, 32'h0, "BIST_CTRL reads zero");
    traffic = TRAFFIC_RANDOM;
    run(40);
    traffic = TRAFFIC_NONE;

    // Channel orders and response backpressure
    axi.stall_percent = 60;
    for (int k = 0; k < 6; k++) begin
      int aw_delay;
      int w_delay;
      aw_delay = k % 3;
      w_delay = (k / 2) % 3;
      write_expect(A_CONFIG, 32'(k % 2), 4'hF, $sformatf("CONFIG write, AW after %0d and W after %0d", aw_delay, w_delay),
                   RESP_OKAY, aw_delay, w_delay);
      read_expect(A_CONFIG, 32'(k % 2), "CONFIG read under backpressure");
    end
    write_expect(A_CONFIG, 32'h1, 4'h1, "CONFIG <= 1");

    // A write and a read in flight together
    for (int k = 0; k < 4; k++) begin
      id_write = axi.push_write(A_CNT_REPLAY, 32'h0, 4'h1, k % 2, (k + 1) % 2, cycle);
      id_read = axi.push_read(A_ID, cycle);
      axi_wait(id_write);
      axi_wait(id_read);
      check(axi.result[id_write].resp == RESP_OKAY, "write in flight with a read");
      check(axi.result[id_read].resp == RESP_OKAY && axi.result[id_read].data == ID_VALUE, "read in flight with a write");
    end
    for (int k = 0; k < 8; k++) begin
      bit [11:0] a;
      a = (k % 2 == 0) ? A_ID : A_BIST_CTRL;
      read_expect(a, a == A_ID ? ID_VALUE : 32'h0, "back-to-back reads");
    end
    axi.stall_percent = 0;
    read_expect(A_STATUS, 32'h1, "STATUS at the end");
    check_counters("at the end of the AXI test");
    finish_test(20, 20, 120);
  endtask

  // Poll BIST_STATUS until BUSY falls, check it against the expected result, then tell the
  // model where the end lies
  task automatic wait_bist(bit [31:0] expected = 32'h2, int gap = 0);
    bit [31:0] status;
    longint last_busy;
    int polls;
    int id;

    polls = 0;
    status = 32'h1;
    last_busy = cycle;
    while (status[0] && polls < 2000) begin
      id = axi.push_read(A_BIST_STATUS, cycle);
      axi_wait(id);
      status = axi.result[id].data;
      check(axi.result[id].resp == RESP_OKAY, "BIST_STATUS poll response");
      if (status[0])
        last_busy = axi.result[id].accept_cycle;
      polls++;
      if (status[0])
        run(gap);
    end
    check(!status[0], "BIST did not finish");
    check(status == expected, $sformatf("BIST_STATUS %h after BIST, expected %h", status, expected));
    model.bist_ended(last_busy, axi.result[id].accept_cycle, expected);
    $display("BIST finished after %0d polls, cycle %0d", polls, cycle);
  endtask

  // START at its handshake H, with traffic placed on the edges: a request in H is served,
  // one in H+1 refused; write-backs tagged in H+1 are taken and those in H+2 dropped
  task automatic bist_edges();
    int id;
    int waited;
    bit [6:0] tag;
    bit [6:0] other_tag;
    bit [6:0] mask_tag;
    bit [VW-1:0] value;
    bit [MW-1:0] mask_value;
    bit [VW-1:0] old_value;

    idle(10);
    clear_counters();
    tag = 7'(rng.below(128));
    other_tag = tag ^ 7'h02;
    mask_tag = 7'(rng.below(128));
    value = rng.vec();
    mask_value = rng.next64();
    old_value = rng.vec();
    put_wb(0, other_tag, old_value);
    step();
    run(8);

    id = axi.push_write(A_BIST_CTRL, 32'h1, 4'h1, 0, 0, cycle);
    waited = 0;
    while (axi.result[id].accept_cycle == 0 && waited < 40) begin
      step();
      waited++;
    end
    check(axi.result[id].accept_cycle == cycle, "BIST START handshake not seen");

    // Cycle H
    put_req(0, tag, 3);
    put_req(3, other_tag, 1);
    put_mreq(0, mask_tag);
    step();

    // Cycle H+1
    put_req(1, tag, 5);
    put_mreq(1, mask_tag);
    put_wb(0, tag, value);
    put_mwb(mask_tag, mask_value);
    step();

    // Cycle H+2: replay of H
    put_wb(1, other_tag, rng.vec());
    put_mwb(mask_tag, rng.next64());
    step();
    check(obs.replay === 6'b000000 && obs.mask_replay === 2'b00,
          $sformatf("requests of cycle H replayed (%b, mask %b)", obs.replay, obs.mask_replay));

    // Replay of H+1
    step();
    check(obs.replay === 6'b000010 && obs.mask_replay === 2'b10,
          $sformatf("requests of cycle H+1 not refused (%b, mask %b)", obs.replay, obs.mask_replay));

    // Operands of H: the write-back of H+1 for tag, the register for the other tag
    run(3);
    check(obs.opnd[0] === value, "request of cycle H missed the write-back tagged in H+1");
    check(obs.opnd[3] === old_value, "request of cycle H lost the value of its register");
    check(obs.mask_opnd[0] === mask_value, "mask request of cycle H missed the write-back tagged in H+1");

    wait_bist();
    read_expect(A_CNT_WB_DROP, 32'd2, "CNT_WB_DROP after write-backs tagged in H+1 and H+2");
    read_expect(A_ERROR, 32'h2, "ERROR.WB_DROPPED after a drop in H+2");
    read_expect(A_CNT_REPLAY, 32'd1, "CNT_REPLAY after one refused request");
    read_all_registers();
  endtask

  // BIST over AXI, started in mid-traffic
  task automatic test_bist();
    int unsigned dropped_before;
    int unsigned granted_before;

    power_up();
    init_registers();
    clear_counters();

    // START with requests and write-backs running through it
    traffic = TRAFFIC_RANDOM;
    wb_conflict_percent = 5;
    wb_percent = 80;
    run(100);
    dropped_before = model.regs.count[C_WB_DROP];
    granted_before = model.n_opnd_checks;
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "BIST_CTRL.START in mid-traffic");

    // March C- on 128 rows takes more than 6 x 128 cycles, so BIST is still running after these
    run(100);
    idle(6);
    check(model.regs.count[C_WB_DROP] - dropped_before > 50, "bench dropped too few write-backs during BIST");
    check(model.n_opnd_checks > granted_before, "no granted read around START");
    read_expect(A_STATUS, 32'h3, "STATUS during BIST");
    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS during BIST");
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "BIST_CTRL.START while busy");
    wait_bist();
    read_expect(A_STATUS, 32'h5, "STATUS after BIST");
    read_expect(A_ERROR, 32'h2 | (model.regs.error & 32'h1), "ERROR.WB_DROPPED after BIST");
    check_counters("after BIST");
    read_all_registers();

    // START while busy was ignored: nothing runs now
    for (int k = 0; k < 4; k++)
      read_expect(A_BIST_STATUS, 32'h2, "BIST_STATUS stays done");
    write_expect(A_ERROR, 32'h2, 4'h1, "clear ERROR.WB_DROPPED");
    read_expect(A_ERROR, 32'h0 | (model.regs.error & 32'h1), "ERROR after clearing WB_DROPPED");

    // Normal traffic after BIST
    wb_percent = 60;
    traffic = TRAFFIC_RANDOM;
    run(300);
    idle(10);

    // A second run from idle clears DONE at START
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "second BIST_CTRL.START");
    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS right after the second START");
    wait_bist();
    read_all_registers();
    check_counters("after the second BIST");

    // Traffic on the edges of a third START
    bist_edges();
    check_counters("after BIST with traffic on its edges");
    finish_test(1000, 300, 20);
  endtask

  // Mask path
  task automatic test_mask();
    bit [6:0] tag;
    bit [MW-1:0] value;
    longint request_cycle;
    int latency;
    int writes [6];

    writes = '{8, 9, 10, 12, 13, 17};
    power_up();
    init_registers();

    // Back-to-back mask writes of one tag, read on both ports at every offset
    for (int round = 0; round < 3; round++) begin
      tag = 7'(rng.below(128));
      for (int j = 0; j < 28; j++) begin
        put_mreq(j % 2, tag);
        if (round > 0)
          put_mreq((j + 1) % 2, round == 1 ? tag : 7'(tag + j));
        foreach (writes[k])
          if (writes[k] == j)
            put_mwb(tag, rng.next64());
        step();
      end
      run(8);
    end

    // Mask operand timing: a new value seen first at R+6 on both ports
    tag = 7'd99;
    value = rng.next64();
    put_mwb(tag, value);
    step();
    run(6);
    put_mreq(0, tag);
    put_mreq(1, tag);
    step();
    request_cycle = cycle;
    latency = -1;
    for (int k = 0; k < 10; k++) begin
      step();
      if (latency < 0 && obs.mask_opnd[0] === value && obs.mask_opnd[1] === value)
        latency = int'(cycle - request_cycle);
    end
    check(latency == 6, $sformatf("mask operand reached the pins %0d cycles after the request", latency));

    // Mask bypass: reads from six cycles before the data to two after it, on one port
    tag = 7'd100;
    value = rng.next64();
    for (int j = 0; j < 20; j++) begin
      if (j <= 8)
        put_mreq(1, tag);
      if (j == 5)
        put_mwb(tag, value);
      step();
    end

    // FORCE_REPLAY refuses mask requests
    set_force_replay(1'b1);
    for (int j = 0; j < 20; j++) begin
      if (j % 3 != 2)
        put_mreq(j % 2, 7'(j));
      if (j % 4 == 0)
        put_mreq(1, 7'(j + 1));
      step();
    end
    run(4);
    set_force_replay(1'b0);

    // Random mask traffic beside vector traffic
    traffic = TRAFFIC_RANDOM;
    mask_percent = 90;
    run(600);
    traffic = TRAFFIC_NONE;
    idle(10);
    check_counters("after mask traffic");
    finish_test(200, 900, 3);
  endtask

  // Scan shift in mid-traffic for whole rounds of five cycles, one capture cycle, then the
  // return to functional operation with both resets at exactly their minimum lengths. The
  // scan inputs change once a round, after slice 3's pulse. In the RTL the chains are not
  // stitched, so the shift only staggers the clocks and holds the SRAM enables low, and
  // the registers keep whatever the staggered pulses leave in them.
  task automatic scan_shift_and_return(int rounds, bit phase);
    int config_read;
    int reads [4];
    bit [6:0] tag;
    bit [6:0] mask_tag;
    bit [11:0] addrs [4];
    longint reset_start;
    int unsigned operands_before;
    int unsigned mask_operands_before;

    traffic = TRAFFIC_WORKLOAD;
    run(20);
    while (!axi.idle())
      step();

    // Shift, with every other input held and its valids low
    traffic = TRAFFIC_NONE;
    for (int k = 0; k < 5 * rounds; k++) begin
      scan_en_next = 1'b1;
      if (k % 5 == 0)
        scan_in_next = TOP_SCAN_CHAINS'(rng.next64());
      step();
    end
    scan_en_next = 1'b0;
    step();
    test_mode_next = 1'b0;
    traffic_mask_requests = 1'b1;
    step();

    // First accesses, staged for the first cycle of ready
    tag = 7'(rng.below(128));
    mask_tag = 7'(rng.below(128));
    on_ready_stim = '0;
    on_ready_stim.wb_valid = 2'b11;
    on_ready_stim.wb_tag[0] = tag;
    on_ready_stim.wb_tag[1] = tag ^ 7'h01;
    on_ready_stim.req_valid = 6'b100011;
    on_ready_stim.req_tag[0] = tag;
    on_ready_stim.req_tag[1] = tag ^ 7'h01;
    on_ready_stim.req_tag[5] = tag;
    on_ready_stim.mask_wb_valid = 1'b1;
    on_ready_stim.mask_wb_tag = mask_tag;
    on_ready_stim.mask_req_valid = 2'b11;
    on_ready_stim.mask_req_tag = {mask_tag, mask_tag};
    on_ready_wb_data[0] = rng.vec();
    on_ready_wb_data[1] = rng.vec();
    on_ready_mwb_data = rng.next64();

    // Both resets from an AXI edge of the given phase: axi_rst_n at two AXI edges, rst_n
    // for 16 cycles
    align_axi(phase);
    reset_start = cycle + 1;
    rst_n_next = 1'b0;
    axi_rst_n_next = 1'b0;
    while (axi_rst_low_edges < 2)
      step();
    axi_rst_n_next = 1'b1;
    config_read = axi.push_read(A_CONFIG, cycle);
    addrs = '{A_STATUS, A_ERROR, A_CNT_CONFLICT, A_BIST_STATUS};
    foreach (addrs[k])
      reads[k] = axi.push_read(addrs[k], cycle);
    while (rst_low_run < CORE_RESET_CYCLES)
      step();
    rst_n_next = 1'b1;
    on_ready_armed = 1'b1;
    operands_before = model.n_opnd_checks;
    mask_operands_before = model.n_mask_opnd_checks;
    step();
    check(cycle - reset_start == CORE_RESET_CYCLES, $sformatf("rst_n low for %0d cycles", cycle - reset_start));
    wait_ready();
    run(10);
    check(!on_ready_armed && on_ready_cycle == ready_high_from,
          $sformatf("first access after the scan shift in cycle %0d, ready expected from %0d", on_ready_cycle, ready_high_from));
    check(model.n_opnd_checks == operands_before + 3 && model.n_mask_opnd_checks == mask_operands_before + 2,
          $sformatf("%0d operands and %0d mask operands of the first accesses checked, expected 3 and 2",
                    model.n_opnd_checks - operands_before, model.n_mask_opnd_checks - mask_operands_before));

    // The first AXI transfer reads CONFIG at its reset value, then the core registers at theirs
    axi_wait(config_read);
    check(axi.result[config_read].resp == RESP_OKAY && axi.result[config_read].data == 32'h1,
          $sformatf("first CONFIG read after the scan shift gave %h resp %b", axi.result[config_read].data,
                    axi.result[config_read].resp));
    check(axi.result[config_read].accept_cycle + 1 >= port_open_from,
          "CONFIG read accepted before the port opened");
    foreach (addrs[k]) begin
      axi_wait(reads[k]);
      check(axi.result[reads[k]].resp == RESP_OKAY && axi.result[reads[k]].data == (k == 0 ? 32'h1 : 32'h0),
            $sformatf("read %03h after the scan shift gave %h resp %b", addrs[k], axi.result[reads[k]].data,
                      axi.result[reads[k]].resp));
    end
    check_counters("after the return from the scan shift");

    // Functional traffic, checked by the model from its first written register on
    traffic = TRAFFIC_RANDOM;
    run(150);
    init_registers();
    read_all_registers();
    traffic = TRAFFIC_WORKLOAD;
    run(100);
    idle(10);
  endtask

  // Capture mode: the read data registers take their bank's write data in R+4, so a
  // request served from its read port returns the write-back of W = R+6-D to its bank
  task automatic test_capture();
    bit [6:0] tag;
    bit [6:0] other_tag;
    bit [VW-1:0] value;
    int lane;
    int unsigned bypass_before;

    power_up();
    init_registers();
    traffic = TRAFFIC_WORKLOAD;
    run(100);
    idle(8);

    // Mask operands in capture mode are judged in the run capture_mask
    traffic_mask_requests = 1'b0;
    test_mode_next = 1'b1;
    run(4);

    // By hand: a read of one tag in R and a write-back of another row of its bank tagged in
    // R+5-D (R+1 at D = 4)
    for (int k = 0; k < 12; k++) begin
      tag = 7'(rng.below(128));
      other_tag = {6'(tag[6:1] + 1 + rng.below(63)), tag[0]};
      value = rng.vec();
      lane = k % NREQ;
      put_req(lane, tag, 2);
      step();
      for (int j = 1; j <= 6; j++) begin
        if (j == 5 - BYPASS_DEPTH)
          put_wb(k % 2, other_tag, value);
        step();
      end
      check(obs.opnd[lane] === value,
            $sformatf("test mode: opnd_data%0d for tag %0d is not the write data of tag %0d in its bank", lane, tag, other_tag));
    end

    // Full traffic: both banks are written in every cycle, so every operand is known
    bypass_before = model.n_test_mode_opnd_checks;
    traffic = TRAFFIC_WORKLOAD;
    run(400);
    idle(8);
    check(model.n_test_mode_opnd_checks - bypass_before > 1000,
          $sformatf("only %0d operands from the memory bypass", model.n_test_mode_opnd_checks - bypass_before));

    // Write-backs taken in test mode are in the SRAMs afterwards
    test_mode_next = 1'b0;
    traffic_mask_requests = 1'b1;
    run(4);
    read_all_registers();
    traffic = TRAFFIC_RANDOM;
    run(200);

    // Scan shift with BIST running and FORCE_REPLAY set, both AXI phases
    idle(8);
    clear_counters();
    set_force_replay(1'b1);
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "BIST_CTRL.START before the scan shift");
    traffic_mask_requests = 1'b0;
    test_mode_next = 1'b1;
    run(20);
    read_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS before the scan shift");
    scan_shift_and_return(3, 1'b0);

    // Scan shift with counters, ERROR and CONFIG away from their reset values
    traffic_mask_requests = 1'b0;
    test_mode_next = 1'b1;
    traffic = TRAFFIC_RANDOM;
    wb_conflict_percent = 20;
    run(100);
    wb_conflict_percent = 0;
    idle(10);
    check(model.regs.count[C_CONFLICT] != 0 && model.regs.error[0], "no conflicts counted before the scan shift");
    write_expect(A_CONFIG, 32'h0, 4'h1, "CONFIG.CNT_EN off before the scan shift");
    scan_shift_and_return(7, 1'b1);
    finish_test(4000, 500, 13);
  endtask

  // Faults and counter loads, planted by the fault bench

  function automatic void plant(bit mask, fault_kind_e kind, int sram, int row, int aggressor, int bit_index, bit value);
    fault_t f;
    f = '{kind, sram, row, aggressor, bit_index, value};
    if (mask)
      mask_fault = f;
    else
      slice_fault = f;
  endfunction

  function automatic void remove_faults();
    slice_fault.kind = FAULT_NONE;
    mask_fault.kind = FAULT_NONE;
  endfunction

  // BIST over AXI4-Lite: BUSY alone right after START, then the expected result. The rows
  // that hold a fault no longer read as the model has them.
  task automatic run_bist(bit [31:0] expected, string what, int gap = 100);
    model.failing_slices = expected[7:4];
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, {what, ": BIST_CTRL.START"});
    read_expect(A_BIST_STATUS, 32'h1, {what, ": BIST_STATUS right after START"});
    wait_bist(expected, gap);
    read_expect(A_BIST_STATUS, expected, {what, ": BIST_STATUS after BIST"});
    read_expect(A_STATUS, {28'b0, expected[2], 2'b10, 1'b1}, {what, ": STATUS after BIST"});
    if (slice_fault.kind != FAULT_NONE)
      model.forget({6'(slice_fault.row), 1'(slice_fault.sram / 4)}, 1'b0);
    if (mask_fault.kind != FAULT_NONE)
      model.forget(7'(mask_fault.row), 1'b1);
  endtask

  task automatic core_reset_shortest();
    rst_n_next = 1'b0;
    step();
    while (rst_low_run < CORE_RESET_CYCLES)
      step();
    rst_n_next = 1'b1;
    wait_ready();
    run(2);
  endtask

  task automatic load_counter(int index, bit [31:0] value);
    counter_load_index = index;
    counter_load_value = value;
    counter_load_request = 1'b1;
    model.load_count(cycle + 1, index, value);
    run(3);
    check(!counter_load_request, "the fault bench did not load the counter");
  endtask

  // Requests of three tags in bank 0 in n cycles: n conflict cycles and n replays
  task automatic bank_conflicts(int n);
    repeat (n) begin
      put_req(0, 0, 3);
      put_req(1, 2, 2);
      put_req(2, 4, 1);
      step();
    end
    idle(8);
  endtask

  task automatic test_faults();
    power_up();
    if (!fault_bench_present) begin
      fail("test=faults needs the fault bench, prf_tb_faults, as its top");
      finish_test(0, 0, 0);
      return;
    end
    init_registers();
    traffic = TRAFFIC_RANDOM;
    run(100);
    idle(10);

    // Stuck-at 1 in slice 0 (bank 1, copy 0, high half, row 37, bit 21): slice 0 failed
    // BIST_STATUS is polled back to back, so that the model judges the slice's unit bit
    // within an AXI read (6 cycles) of H+655, where it starts to read 1
    plant(1'b0, FAULT_STUCK, 5, 37, 0, 21, 1'b1);
    run_bist(32'h0000_0016, "stuck-at 1 in slice 0", 0);
    read_expect(A_BIST_STATUS, 32'h0000_0016, "BIST_STATUS holds until the next START");

    // A new START clears DONE, FAIL and the unit bits, and without the fault BIST passes
    remove_faults();
    run_bist(32'h0000_0002, "clean run after the slice fault");
    read_all_registers();

    // Stuck-at 0 in mask copy 1 (row 100, bit 40): the mask bit, cleared by a core reset
    plant(1'b1, FAULT_STUCK, 1, 100, 0, 40, 1'b0);
    run_bist(32'h0000_0106, "stuck-at 0 in mask copy 1");
    remove_faults();
    core_reset_shortest();
    read_expect(A_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    read_expect(A_STATUS, 32'h1, "STATUS after a core reset");
    init_registers();

    // Both at once: slice 0 (bank 0, copy 1, low half, row 0, bit 63) and mask copy 0
    plant(1'b0, FAULT_STUCK, 2, 0, 0, 63, 1'b0);
    plant(1'b1, FAULT_STUCK, 0, 127, 0, 0, 1'b1);
    run_bist(32'h0000_0116, "stuck bits in slice 0 and mask copy 0");
    remove_faults();
    run_bist(32'h0000_0002, "clean run after both faults");

    // A rising write of a higher row sets the same bit of a lower row. March C- writes 1
    // only in up (r0, w1) and down (r0, w1). Going up, the victim is visited first and
    // already holds 1 when the aggressor sets it. Going down, the aggressor comes first, and
    // the victim's r0 in down (r0, w1) reads 1, so only that descending element finds it.
    plant(1'b0, FAULT_COUPLING, 3, 2, 60, 5, 1'b1);
    run_bist(32'h0000_0016, "coupling fault in slice 0");
    remove_faults();
    plant(1'b1, FAULT_COUPLING, 0, 7, 120, 33, 1'b1);
    run_bist(32'h0000_0106, "coupling fault in mask copy 0");
    remove_faults();
    run_bist(32'h0000_0002, "clean run after the coupling faults");
    read_all_registers();

    // Counters loaded near their top: the carry into the high bits, then saturation
    clear_counters();
    load_counter(C_CONFLICT, 32'h03FF_FFFE);
    bank_conflicts(3);
    read_expect(A_CNT_CONFLICT, 32'h0400_0001, "CNT_CONFLICT carried into bit 26");
    load_counter(C_CONFLICT, 32'hFFFF_FFFD);
    bank_conflicts(2);
    read_expect(A_CNT_CONFLICT, 32'hFFFF_FFFF, "CNT_CONFLICT at its top");
    bank_conflicts(3);
    read_expect(A_CNT_CONFLICT, 32'hFFFF_FFFF, "CNT_CONFLICT saturated");
    read_expect(A_CNT_REPLAY, 32'd8, "CNT_REPLAY after eight conflict cycles");

    load_counter(C_REPLAY, 32'h7FFF_FFFC);
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i, i);
    step();
    idle(8);
    read_expect(A_CNT_REPLAY, 32'h8000_0000, "CNT_REPLAY carried into bit 31 by four replays");
    load_counter(C_REPLAY, 32'hFFFF_FFFD);
    for (int i = 0; i < NREQ; i++)
      put_req(i, 2 * i, i);
    step();
    idle(8);
    read_expect(A_CNT_REPLAY, 32'hFFFF_FFFF, "CNT_REPLAY saturated by four replays from FFFFFFFD");

    load_counter(C_WB_CONFLICT, 32'h0FFF_FFFF);
    put_wb(0, 10, rng.vec());
    put_wb(1, 12, rng.vec());
    step();
    idle(8);
    read_expect(A_CNT_WB_CONFLICT, 32'h1000_0000, "CNT_WB_CONFLICT carried into bit 28");
    load_counter(C_WB_CONFLICT, 32'hFFFF_FFFF);
    put_wb(0, 10, rng.vec());
    put_wb(1, 12, rng.vec());
    step();
    idle(8);
    read_expect(A_CNT_WB_CONFLICT, 32'hFFFF_FFFF, "CNT_WB_CONFLICT held at its top");

    // Drops are counted while BIST is busy, up to three in a cycle
    write_expect(A_BIST_CTRL, 32'h1, 4'h1, "BIST_CTRL.START for the drop counter");
    load_counter(C_WB_DROP, 32'h01FF_FFFE);
    put_wb(0, 20, rng.vec());
    put_wb(1, 21, rng.vec());
    put_mwb(5, rng.next64());
    step();
    idle(8);
    read_expect(A_CNT_WB_DROP, 32'h0200_0001, "CNT_WB_DROP carried into bit 25 by three drops");
    load_counter(C_WB_DROP, 32'hFFFF_FFFE);
    put_wb(0, 20, rng.vec());
    put_wb(1, 21, rng.vec());
    put_mwb(5, rng.next64());
    step();
    idle(8);
    read_expect(A_CNT_WB_DROP, 32'hFFFF_FFFF, "CNT_WB_DROP saturated by three drops from FFFFFFFE");
    wait_bist();
    check_counters("after the counter loads");

    // The slice faults' unit bits were polled while BUSY was high, before and after H+655
    $display("CHECKS unit bits of failing slices polled with BUSY high: before H+655 %0d, from H+655 %0d",
             model.n_unit_reads_before, model.n_unit_reads_after);
    check(model.n_unit_reads_before >= 3 && model.n_unit_reads_after >= 3,
          "too few BIST_STATUS reads with BUSY high around the slices' unit bits");

    traffic = TRAFFIC_RANDOM;
    run(100);
    finish_test(500, 250, 60);
  endtask

  // Mask operands in capture mode, case by case by hand and everywhere by the model, against
  // the interface's rule: the data of W from R+5-D to R+3 comes from a bypass stage, any other
  // operand is the mask write-back data of R+6-D, also for requests whose R+4 falls while
  // BIST is pending
  task automatic test_capture_mask();
    string names [4];
    bit [6:0] tag;
    bit [6:0] other_tag;
    bit [MW-1:0] written;
    bit [MW-1:0] pins;
    bit [MW-1:0] expected;
    int port;
    int kind;
    int tag_cycle;
    int id;
    int waited;

    names = '{"no write-back", "another tag with W = R+6-D", "own tag with W from R+6-D to R+3",
              "own tag with W = R+5-D, from bypass stage D"};
    power_up();
    init_registers();
    test_mode_next = 1'b1;
    run(4);

    // Cycle j of a case is R+j, and a write-back tagged in R+t has its data in W = R+t+1
    for (int k = 0; k < 32; k++) begin
      kind = k % 4;
      tag = 7'(rng.below(128));
      other_tag = tag ^ 7'(1 + rng.below(127));
      port = (k / 4) % 2;
      written = rng.next64();
      case (kind)
        0: tag_cycle = -1;
        1: tag_cycle = 5 - BYPASS_DEPTH;
        2: tag_cycle = 5 - BYPASS_DEPTH + int'(rng.below(BYPASS_DEPTH - 2));
        default: tag_cycle = 4 - BYPASS_DEPTH;
      endcase
      pins = '0;
      for (int j = 0; j <= 6; j++) begin
        if (j == 0)
          put_mreq(port, tag);
        if (j == tag_cycle)
          put_mwb(kind == 1 ? other_tag : tag, written);
        step();
        if (j == 6 - BYPASS_DEPTH)
          pins = mask_wb_data;
      end
      expected = kind >= 2 ? written : pins;
      check(obs.mask_opnd[port] === expected,
            $sformatf("test mode, %s: mask_opnd_data%0d for tag %0d is %h, expected %h (written %h, data pins of R+%0d %h)",
                      names[kind], port, tag, obs.mask_opnd[port], expected, written, 6 - BYPASS_DEPTH, pins));
    end

    // START in capture mode, with both mask ports reading in every cycle up to H+1. The
    // requests of H-2 to H are granted and reach their read data registers while BIST is
    // pending, before the mask engine drives the write port.
    idle(8);
    id = axi.push_write(A_BIST_CTRL, 32'h1, 4'h1, 0, 0, cycle);
    waited = 0;
    while (axi.result[id].accept_cycle == 0 && waited < 40) begin
      put_mreq(0, int'(rng.below(128)));
      put_mreq(1, int'(rng.below(128)));
      step();
      waited++;
    end
    for (int j = 0; j < 2; j++) begin
      put_mreq(0, int'(rng.below(128)));
      put_mreq(1, int'(rng.below(128)));
      step();
    end
    // BIST's results have a meaning only in func mode, since in test mode the engines compare
    // the memory bypass data: test_mode falls in H+6, after the last granted request's R+4
    // and before the march starts
    while (cycle < longint'(axi.result[id].accept_cycle) + 7)
      step();
    test_mode_next = 1'b0;
    run(5);
    check(model.n_test_mode_mask_checks[MASK_TM_BIST_PENDING] == 6,
          $sformatf("%0d mask operands judged with BIST pending in R+4, expected 6",
                    model.n_test_mode_mask_checks[MASK_TM_BIST_PENDING]));
    wait_bist();
    test_mode_next = 1'b1;
    run(4);

    // Random traffic in capture mode
    traffic = TRAFFIC_RANDOM;
    mask_percent = 80;
    run(150);
    idle(10);
    check(model.n_test_mode_mask_checks[MASK_TM_READ_REGISTER] > 100 && model.n_test_mode_mask_checks[MASK_TM_BYPASS] > 20,
          "too few mask operands judged in capture mode");

    // What capture mode wrote is in the SRAMs
    test_mode_next = 1'b0;
    run(4);
    read_all_registers();
    finish_test(300, 250, 40);
  endtask

  // One line of a file, read a character at a time because simulators differ on $fgets into a string
  task automatic read_line(int fd, output string line);
    int c;
    line = "";
    c = $fgetc(fd);
    while (c != -1 && c != 10) begin
      line = {line, string'(8'(c))};
      c = $fgetc(fd);
    end
  endtask

  // Words of one line of a case file
  function automatic void split_words(string line, ref string words [$]);
    int first;
    words.delete();
    first = -1;
    for (int k = 0; k <= line.len(); k++) begin
      bit space;
      space = (k == line.len()) || line[k] == 8'd32 || line[k] == 8'd9 || line[k] == 8'd10 || line[k] == 8'd13;
      if (space && first >= 0) begin
        words.push_back(line.substr(first, k - 1));
        first = -1;
      end
      else if (!space && first < 0) begin
        first = k;
      end
    end
  endfunction

  // Play one case, checking its replay lines by hand and everything else by the model
  task automatic play_case(string name, case_event_t events [$]);
    int first;
    int last;
    first = 0;
    last = 0;
    foreach (events[k]) begin
      if (events[k].cyc < first)
        first = events[k].cyc;
      if (events[k].cyc > last)
        last = events[k].cyc;
    end
    for (int c = first; c <= last + 8; c++) begin
      foreach (events[k]) begin
        if (events[k].cyc != c)
          continue;
        case (events[k].kind)
          "req": put_req(events[k].a, events[k].b, events[k].c);
          "wb": put_wb(events[k].a, events[k].b, rng.vec());
          "mreq": put_mreq(events[k].a, events[k].b);
          "mwb": put_mwb(events[k].a, rng.next64());
          default: ;
        endcase
      end
      step();
      foreach (events[k]) begin
        if (events[k].cyc == c && events[k].kind == "replay") begin
          bit [NREQ-1:0] expected;
          for (int i = 0; i < NREQ; i++)
            expected[NREQ - 1 - i] = (events[k].bits[i] == "1");
          check(obs.replay === expected,
                $sformatf("case %s cycle %0d: replay %b, expected %b", name, c, obs.replay, expected));
        end
      end
    end
    $display("case %s played", name);
  endtask

  // Cases kept as text in the test inputs
  task automatic test_protocol();
    string path;
    int fd;
    string line;
    string name;
    int n_cases;
    int n_replay_lines;
    case_event_t events [$];

    path = "tests/cases/protocol_cases.txt";
    void'($value$plusargs("cases=%s", path));
    power_up();
    init_registers();

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_test(0, 0, 0);
      return;
    end
    n_cases = 0;
    n_replay_lines = 0;
    while (!$feof(fd)) begin
      string words [$];
      case_event_t e;
      read_line(fd, line);
      split_words(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      if (words[0] == "case") begin
        name = words.size() > 1 ? words[1] : "unnamed";
        events.delete();
        continue;
      end
      if (words[0] == "end") begin
        play_case(name, events);
        n_cases++;
        continue;
      end
      e = '{words[0].atoi(), words.size() > 1 ? words[1] : "", 0, 0, 0, ""};
      if (words[0][0] == "-")
        e.cyc = -words[0].substr(1, words[0].len() - 1).atoi();
      if (words.size() > 2)
        e.a = words[2].atoi();
      if (words.size() > 3)
        e.b = words[3].atoi();
      if (words.size() > 4)
        e.c = words[4].atoi();
      if ((e.kind == "req" && words.size() == 5) || ((e.kind == "wb" || e.kind == "mreq") && words.size() == 4) ||
          (e.kind == "mwb" && words.size() == 3)) begin
        events.push_back(e);
      end
      else if (e.kind == "replay" && words.size() == 3 && words[2].len() == NREQ) begin
        e.bits = words[2];
        events.push_back(e);
        n_replay_lines++;
      end
      else begin
        fail($sformatf("unreadable line in %s: %s", path, line));
      end
    end
    $fclose(fd);
    check(n_cases > 0, $sformatf("no case in %s", path));
    run(8);
    finish_test(10, 1, n_replay_lines + 1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
    model = new();
    axi = new(rng);
    refresh_pool();
    foreach (recent[k])
      recent[k] = 7'(k);

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_axi_en = 1'(rng.below(2));
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_tag = '0;
    req_age = '0;
    mask_req_valid = '0;
    mask_req_tag = '0;
    wb_valid = '0;
    wb_tag = '0;
    wb_data0 = '0;
    wb_data1 = '0;
    mask_wb_valid = 1'b0;
    mask_wb_tag = '0;
    mask_wb_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      forever begin
        drive_and_sample();
        -> cycle_done;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "reset": test_reset();
      "axi": test_axi();
      "bist": test_bist();
      "mask": test_mask();
      "protocol": test_protocol();
      "capture": test_capture();
      "capture_mask": test_capture_mask();
      "faults": test_faults();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
