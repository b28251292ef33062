// Svir-PRF top level: four slices under the arbiter, bypass selects, slice broadcast, mask
// register file, AXI4-Lite registers, BIST sequencing, resets and clock gates
module prf_top
  import prf_pkg::*;
(
  // Clocks, resets, test
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                axi_rst_n,
  input  logic                                clk_axi_en,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out,
  output logic                                ready,

  // Read requests
  input  logic [NUM_REQ-1:0]                  req_valid,
  input  logic [NUM_REQ*TAG_W-1:0]            req_tag,
  input  logic [NUM_REQ*AGE_W-1:0]            req_age,
  output logic [NUM_REQ-1:0]                  replay,

  // Mask read requests
  input  logic [1:0]                          mask_req_valid,
  input  logic [2*MASK_TAG_W-1:0]             mask_req_tag,
  output logic [1:0]                          mask_replay,

  // Write-backs: tag one cycle ahead of data
  input  logic [NUM_WB-1:0]                   wb_valid,
  input  logic [NUM_WB*TAG_W-1:0]             wb_tag,
  input  logic [VEC_W-1:0]                    wb_data0,
  input  logic [VEC_W-1:0]                    wb_data1,
  input  logic                                mask_wb_valid,
  input  logic [MASK_TAG_W-1:0]               mask_wb_tag,
  input  logic [MASK_W-1:0]                   mask_wb_data,

  // Operands
  output logic [VEC_W-1:0]                    opnd_data0,
  output logic [VEC_W-1:0]                    opnd_data1,
  output logic [VEC_W-1:0]                    opnd_data2,
  output logic [VEC_W-1:0]                    opnd_data3,
  output logic [VEC_W-1:0]                    opnd_data4,
  output logic [VEC_W-1:0]                    opnd_data5,
  output logic [MASK_W-1:0]                   mask_opnd_data0,
  output logic [MASK_W-1:0]                   mask_opnd_data1,

  // AXI4-Lite, on axi_clk
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [AXI_ADDR_W-1:0]               axi_awaddr,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [AXI_DATA_W-1:0]               axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]             axi_wstrb,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  input  logic [AXI_ADDR_W-1:0]               axi_araddr,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [AXI_DATA_W-1:0]               axi_rdata,
  output logic [1:0]                          axi_rresp
);

  localparam int FULL_CHAINS = SLICE_SCAN_CHAINS - 1;
  localparam int PARTIAL_CHAIN = SLICE_SCAN_CHAINS - 1;
  localparam int TOP_CHAIN = NUM_SLICES * FULL_CHAINS;

  // Clocks and resets
  logic                                   top_clk;
  logic                                   axi_clk;
  logic [NUM_SLICES-1:0]                  slice_clk;
  logic                                   axi_core_ok;
  logic                                   slice_rst_n_next;
  logic                                   core_rst_n;
  logic                                   core_ready;

  // Configuration and BIST state
  logic                                   count_enable;
  logic                                   force_replay;
  logic                                   refuse;
  logic                                   bist_busy;
  logic                                   bist_engine_start;
  logic                                   bist_done;
  logic                                   bist_fail;
  logic [NUM_SLICES-1:0]                  bist_slice_failed;
  logic                                   bist_mask_failed;
  logic                                   bist_start_request;

  // Broadcast next values
  logic [NUM_RD_PORTS-1:0]                rd_en_next;
  logic [NUM_RD_PORTS*ROW_W-1:0]          rd_addr_next;
  logic [1:0]                             wr_en_next;
  logic [2*ROW_W-1:0]                     wr_addr_next;
  logic [1:0]                             wr_sel_next;
  logic [NUM_REQ*SEL_W-1:0]               sel_opnd_next;
  logic [NUM_REQ*TAG_W-1:0]               select_tag;
  logic [NUM_REQ*2-1:0]                   select_port;

  // Events and status
  logic                                   bank_conflict;
  logic                                   wb_conflict;
  logic [1:0]                             wb_dropped;
  logic                                   mask_wb_dropped;
  logic                                   mask_bist_done;
  logic                                   mask_bist_fail;
  logic [1:0]                             error;
  logic [1:0]                             error_clear;
  logic [3:0]                             count_clear;
  logic [31:0]                            cnt_replay;
  logic [31:0]                            cnt_conflict;
  logic [31:0]                            cnt_wb_conflict;
  logic [31:0]                            cnt_wb_drop;

  // Slice pins
  logic [NUM_SLICES-1:0]                          slice_rst_n;
  logic [NUM_SLICES-1:0][NUM_RD_PORTS-1:0]        slice_rd_en;
  logic [NUM_SLICES-1:0][NUM_RD_PORTS*ROW_W-1:0]  slice_rd_addr;
  logic [NUM_SLICES-1:0][1:0]                     slice_wr_en;
  logic [NUM_SLICES-1:0][2*ROW_W-1:0]             slice_wr_addr;
  logic [NUM_SLICES-1:0][1:0]                     slice_wr_sel;
  logic [NUM_SLICES-1:0][NUM_REQ*SEL_W-1:0]       slice_sel_opnd;
  logic [NUM_SLICES-1:0]                          slice_bist_start;
  logic [NUM_SLICES-1:0]                          slice_bist_done;
  logic [NUM_SLICES-1:0]                          slice_bist_fail;
  logic [NUM_SLICES-1:0]                          bist_done_arrived;
  logic [NUM_SLICES-1:0]                          bist_fail_arrived;
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0]   slice_scan_in;
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0]   slice_scan_out;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_wb_data0;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_wb_data1;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd0;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd1;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd2;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd3;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd4;
  logic [NUM_SLICES-1:0][SLICE_W-1:0]             slice_opnd5;

  // Clock structure
  prf_top_clocks u_clocks (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk_axi_en (clk_axi_en),
    .top_clk    (top_clk),
    .axi_clk    (axi_clk),
    .slice_clk  (slice_clk)
  );

  // Reset sequencing
  prf_top_reset u_reset (
    .axi_clk          (axi_clk),
    .core_clk         (top_clk),
    .rst_n            (rst_n),
    .axi_core_ok      (axi_core_ok),
    .slice_rst_n_next (slice_rst_n_next),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .ready            (ready)
  );

  assign refuse = force_replay | bist_busy;

  // Request register and arbiter
  prf_top_arbiter u_arbiter (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ready         (core_ready),
    .refuse        (refuse),
    .req_valid     (req_valid),
    .req_tag       (req_tag),
    .req_age       (req_age),
    .replay        (replay),
    .bank_conflict (bank_conflict),
    .rd_en_next    (rd_en_next),
    .rd_addr_next  (rd_addr_next),
    .select_tag    (select_tag),
    .select_port   (select_port)
  );

  // Write-back tags and bypass selects
  prf_top_writeback u_writeback (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .ready         (core_ready),
    .busy          (bist_busy),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .select_tag    (select_tag),
    .select_port   (select_port),
    .wr_en_next    (wr_en_next),
    .wr_addr_next  (wr_addr_next),
    .wr_sel_next   (wr_sel_next),
    .sel_opnd_next (sel_opnd_next),
    .wb_conflict   (wb_conflict),
    .wb_dropped    (wb_dropped)
  );

  // Broadcast registers, one set per slice
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_port
    prf_top_slice_port u_port (
      .clk              (top_clk),
      .rst_n            (core_rst_n),
      .slice_rst_n_next (slice_rst_n_next),
      .rd_en_next       (rd_en_next),
      .rd_addr_next     (rd_addr_next),
      .wr_en_next       (wr_en_next),
      .wr_addr_next     (wr_addr_next),
      .wr_sel_next      (wr_sel_next),
      .sel_opnd_next    (sel_opnd_next),
      .bist_start_next  (bist_engine_start),
      .slice_rst_n      (slice_rst_n[k]),
      .rd_en            (slice_rd_en[k]),
      .rd_addr          (slice_rd_addr[k]),
      .wr_en            (slice_wr_en[k]),
      .wr_addr          (slice_wr_addr[k]),
      .wr_sel           (slice_wr_sel[k]),
      .sel_opnd         (slice_sel_opnd[k]),
      .bist_start       (slice_bist_start[k]),
      .slice_bist_done  (slice_bist_done[k]),
      .slice_bist_fail  (slice_bist_fail[k]),
      .bist_done        (bist_done_arrived[k]),
      .bist_fail        (bist_fail_arrived[k])
    );
  end

  // Write-back data to the west edge, operands from the east edge
  assign slice_wb_data0 = wb_data0;
  assign slice_wb_data1 = wb_data1;
  assign opnd_data0 = slice_opnd0;
  assign opnd_data1 = slice_opnd1;
  assign opnd_data2 = slice_opnd2;
  assign opnd_data3 = slice_opnd3;
  assign opnd_data4 = slice_opnd4;
  assign opnd_data5 = slice_opnd5;

  // Scan: top chain 3k+c is slice k's full chain c. The partial chains run in pairs, slice 3
  // into slice 2 on top chain 12 and slice 1 into slice 0 on chain 13, so that each pair and
  // the top's own flops that follow it make a chain of the common length. Chain 14 and the
  // ends of chains 12 and 13 are left for the top's flops when the netlist is stitched.
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int c = 0; c < FULL_CHAINS; c++) begin
        slice_scan_in[k][c] = scan_in[FULL_CHAINS*k + c];
      end
      if (k % 2 == 1) begin
        slice_scan_in[k][PARTIAL_CHAIN] = scan_in[TOP_CHAIN + (NUM_SLICES - 1 - k) / 2];
      end else begin
        slice_scan_in[k][PARTIAL_CHAIN] = slice_scan_out[k+1][PARTIAL_CHAIN];
      end
    end
  end

  always_comb begin
    scan_out = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int c = 0; c < FULL_CHAINS; c++) begin
        scan_out[FULL_CHAINS*k + c] = slice_scan_out[k][c];
      end
    end
  end

  // Slices, north to south
  prf_slice u_slice0 (
    .clk        (slice_clk[0]),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[0]),
    .scan_out   (slice_scan_out[0]),
    .rd_en      (slice_rd_en[0]),
    .rd_addr    (slice_rd_addr[0]),
    .wr_en      (slice_wr_en[0]),
    .wr_addr    (slice_wr_addr[0]),
    .wr_sel     (slice_wr_sel[0]),
    .sel_opnd   (slice_sel_opnd[0]),
    .bist_start (slice_bist_start[0]),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[0]),
    .wb_data0   (slice_wb_data0[0]),
    .wb_data1   (slice_wb_data1[0]),
    .opnd_data0 (slice_opnd0[0]),
    .opnd_data1 (slice_opnd1[0]),
    .opnd_data2 (slice_opnd2[0]),
    .opnd_data3 (slice_opnd3[0]),
    .opnd_data4 (slice_opnd4[0]),
    .opnd_data5 (slice_opnd5[0])
  );

  prf_slice u_slice1 (
    .clk        (slice_clk[1]),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[1]),
    .scan_out   (slice_scan_out[1]),
    .rd_en      (slice_rd_en[1]),
    .rd_addr    (slice_rd_addr[1]),
    .wr_en      (slice_wr_en[1]),
    .wr_addr    (slice_wr_addr[1]),
    .wr_sel     (slice_wr_sel[1]),
    .sel_opnd   (slice_sel_opnd[1]),
    .bist_start (slice_bist_start[1]),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[1]),
    .wb_data0   (slice_wb_data0[1]),
    .wb_data1   (slice_wb_data1[1]),
    .opnd_data0 (slice_opnd0[1]),
    .opnd_data1 (slice_opnd1[1]),
    .opnd_data2 (slice_opnd2[1]),
    .opnd_data3 (slice_opnd3[1]),
    .opnd_data4 (slice_opnd4[1]),
    .opnd_data5 (slice_opnd5[1])
  );

  prf_slice u_slice2 (
    .clk        (slice_clk[2]),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[2]),
    .scan_out   (slice_scan_out[2]),
    .rd_en      (slice_rd_en[2]),
    .rd_addr    (slice_rd_addr[2]),
    .wr_en      (slice_wr_en[2]),
    .wr_addr    (slice_wr_addr[2]),
    .wr_sel     (slice_wr_sel[2]),
    .sel_opnd   (slice_sel_opnd[2]),
    .bist_start (slice_bist_start[2]),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[2]),
    .wb_data0   (slice_wb_data0[2]),
    .wb_data1   (slice_wb_data1[2]),
    .opnd_data0 (slice_opnd0[2]),
    .opnd_data1 (slice_opnd1[2]),
    .opnd_data2 (slice_opnd2[2]),
    .opnd_data3 (slice_opnd3[2]),
    .opnd_data4 (slice_opnd4[2]),
    .opnd_data5 (slice_opnd5[2])
  );

  prf_slice u_slice3 (
    .clk        (slice_clk[3]),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_in[3]),
    .scan_out   (slice_scan_out[3]),
    .rd_en      (slice_rd_en[3]),
    .rd_addr    (slice_rd_addr[3]),
    .wr_en      (slice_wr_en[3]),
    .wr_addr    (slice_wr_addr[3]),
    .wr_sel     (slice_wr_sel[3]),
    .sel_opnd   (slice_sel_opnd[3]),
    .bist_start (slice_bist_start[3]),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[3]),
    .wb_data0   (slice_wb_data0[3]),
    .wb_data1   (slice_wb_data1[3]),
    .opnd_data0 (slice_opnd0[3]),
    .opnd_data1 (slice_opnd1[3]),
    .opnd_data2 (slice_opnd2[3]),
    .opnd_data3 (slice_opnd3[3]),
    .opnd_data4 (slice_opnd4[3]),
    .opnd_data5 (slice_opnd5[3])
  );

  // Mask register file
  prf_top_mask u_mask (
    .clk             (top_clk),
    .rst_n           (core_rst_n),
    .ready           (core_ready),
    .refuse          (refuse),
    .busy            (bist_busy),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mask_req_valid  (mask_req_valid),
    .mask_req_tag    (mask_req_tag),
    .mask_replay     (mask_replay),
    .mask_wb_valid   (mask_wb_valid),
    .mask_wb_tag     (mask_wb_tag),
    .mask_wb_data    (mask_wb_data),
    .mask_opnd_data0 (mask_opnd_data0),
    .mask_opnd_data1 (mask_opnd_data1),
    .wb_dropped      (mask_wb_dropped),
    .bist_start      (bist_engine_start),
    .bist_done       (mask_bist_done),
    .bist_fail       (mask_bist_fail)
  );

  // BIST sequencing
  prf_top_bist u_bist (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .start_request (bist_start_request),
    .busy          (bist_busy),
    .engine_start  (bist_engine_start),
    .slice_done    (bist_done_arrived),
    .slice_fail    (bist_fail_arrived),
    .mask_done     (mask_bist_done),
    .mask_fail     (mask_bist_fail),
    .done          (bist_done),
    .fail          (bist_fail),
    .slice_failed  (bist_slice_failed),
    .mask_failed   (bist_mask_failed)
  );

  // Errors and counters
  prf_top_status u_status (
    .clk             (top_clk),
    .rst_n           (core_rst_n),
    .count_enable    (count_enable),
    .replay          (replay),
    .bank_conflict   (bank_conflict),
    .wb_conflict     (wb_conflict),
    .wb_dropped      (wb_dropped),
    .mask_wb_dropped (mask_wb_dropped),
    .error_clear     (error_clear),
    .count_clear     (count_clear),
    .error           (error),
    .cnt_replay      (cnt_replay),
    .cnt_conflict    (cnt_conflict),
    .cnt_wb_conflict (cnt_wb_conflict),
    .cnt_wb_drop     (cnt_wb_drop)
  );

  // AXI4-Lite slave and registers
  prf_top_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_clk        (top_clk),
    .core_rst_n      (core_rst_n),
    .clk_axi_en      (clk_axi_en),
    .core_ok         (axi_core_ok),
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
    .axi_rresp       (axi_rresp),
    .ready           (core_ready),
    .error           (error),
    .cnt_replay      (cnt_replay),
    .cnt_conflict    (cnt_conflict),
    .cnt_wb_conflict (cnt_wb_conflict),
    .cnt_wb_drop     (cnt_wb_drop),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_slice_fail (bist_slice_failed),
    .bist_mask_fail  (bist_mask_failed),
    .count_enable    (count_enable),
    .force_replay    (force_replay),
    .error_clear     (error_clear),
    .count_clear     (count_clear),
    .bist_start      (bist_start_request)
  );

endmodule
