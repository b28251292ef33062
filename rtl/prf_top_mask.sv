// Mask register file: two 128x64 copies written together from the mask write-back bus, each
// read by one mask request, with its own bypass stages and crossbar. The pipeline keeps the
// slices' timing, so the SRAM is read at the end of R+3, written at the end of W+D-2, and
// stages 2 to D hold W = R+5-D to R+3 when the crossbar runs in R+5. Mask requests are never
// arbitrated, only refused while BIST is busy or replay is forced.
module prf_top_mask
  import prf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ready,
  input  logic                    refuse,
  input  logic                    busy,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic [1:0]              mask_req_valid,
  input  logic [2*MASK_TAG_W-1:0] mask_req_tag,
  output logic [1:0]              mask_replay,

  input  logic                    mask_wb_valid,
  input  logic [MASK_TAG_W-1:0]   mask_wb_tag,
  input  logic [MASK_W-1:0]       mask_wb_data,

  output logic [MASK_W-1:0]       mask_opnd_data0,
  output logic [MASK_W-1:0]       mask_opnd_data1,

  output logic                    wb_dropped,

  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail
);

  localparam int D = BYPASS_DEPTH;

  // Requests
  logic [1:0]                             request_valid_q;
  logic [1:0][MASK_TAG_W-1:0]             request_tag_q;
  logic [1:0]                             read_valid_q;
  logic [1:0][MASK_TAG_W-1:0]             read_tag_q;
  logic [1:0]                             read_en_q;
  logic [1:0][MASK_TAG_W-1:0]             read_addr_q;
  logic [1:0][MASK_TAG_W-1:0]             select_tag_q;

  // Write-backs: tag stage m holds W during W+m-1, data stage k holds W during W+k
  logic [D:1]                             stage_valid_q;
  logic [D:1][MASK_TAG_W-1:0]             stage_tag_q;
  logic [D:1][MASK_W-1:0]                 stage_data_q;

  // SRAM ports
  logic                                   bist_active;
  logic                                   bist_read_en;
  logic                                   bist_write_en;
  logic [MASK_TAG_W-1:0]                  bist_addr;
  logic                                   bist_write_value;
  logic [1:0]                             sram_read_en;
  logic [1:0][MASK_TAG_W-1:0]             sram_read_addr;
  logic [1:0][MASK_W-1:0]                 sram_read_data;
  logic                                   sram_write_en;
  logic [MASK_TAG_W-1:0]                  sram_write_addr;
  logic [MASK_W-1:0]                      sram_write_data;
  logic [1:0][MASK_W-1:0]                 port_data;

  // Crossbar
  logic [1:0][MASK_W-1:0]                 read_data_q;
  logic [1:0][MASK_SEL_W-1:0]             select;
  logic [1:0][MASK_SEL_W-1:0]             select_q;
  logic [MASK_XBAR_INPUTS-1:0][MASK_W-1:0] sources;
  logic [1:0][MASK_W-1:0]                 operand;
  logic [1:0][MASK_W-1:0]                 operand_q;

  // Request pipeline: registered in R, refused in R+1, SRAM address registers in R+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      read_valid_q <= '0;
      read_en_q <= '0;
      mask_replay <= '0;
    end else begin
      request_valid_q <= mask_req_valid & {2{ready}};
      read_valid_q <= request_valid_q & {2{~refuse}};
      mask_replay <= request_valid_q & {2{refuse}};
      read_en_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    request_tag_q <= mask_req_tag;
    read_tag_q <= request_tag_q;
    read_addr_q <= read_tag_q;
    select_tag_q <= read_addr_q;
  end

  // Write-back tag and data stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      wb_dropped <= 1'b0;
    end else begin
      stage_valid_q[1] <= mask_wb_valid & ready & ~busy;
      for (int m = 2; m <= D; m++) begin
        stage_valid_q[m] <= stage_valid_q[m-1];
      end
      wb_dropped <= mask_wb_valid & ready & busy;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag_q[1] <= mask_wb_tag;
    stage_data_q[1] <= mask_wb_data;
    for (int m = 2; m <= D; m++) begin
      stage_tag_q[m] <= stage_tag_q[m-1];
      stage_data_q[m] <= stage_data_q[m-1];
    end
  end

  // BIST engine
  prf_top_mask_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .read_data0  (port_data[0]),
    .read_data1  (port_data[1]),
    .active      (bist_active),
    .read_en     (bist_read_en),
    .write_en    (bist_write_en),
    .addr        (bist_addr),
    .write_value (bist_write_value),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // SRAM port mux. In scan shift every enable is held low.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sram_read_en[c] = !scan_en && (bist_active ? bist_read_en : read_en_q[c]);
      sram_read_addr[c] = bist_active ? bist_addr : read_addr_q[c];
    end
    sram_write_en = !scan_en && (bist_active ? bist_write_en : stage_valid_q[D-1]);
    sram_write_addr = bist_active ? bist_addr : stage_tag_q[D-1];
    sram_write_data = bist_active ? {MASK_W{bist_write_value}} : stage_data_q[D-2];
  end

  for (genvar c = 0; c < 2; c++) begin : g_copy
    prf_sram_128x64 u_sram (
      .clk        (clk),
      .read_en    (sram_read_en[c]),
      .read_addr  (sram_read_addr[c]),
      .read_data  (sram_read_data[c]),
      .write_en   (sram_write_en),
      .write_addr (sram_write_addr),
      .write_data (sram_write_data)
    );
  end

  // Read data registers. In test mode they take the SRAM write data, so that scan test
  // reaches the crossbar without the SRAMs. The BIST engine compares the same data, since
  // an SRAM output that reached a scan cell would capture an unknown value.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      port_data[c] = test_mode ? sram_write_data : sram_read_data[c];
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= port_data;
  end

  // Selects in R+4: in that cycle tag stage m holds W = R+5-m, which is in data stage m
  // when the crossbar runs in R+5. Codes: 0 and 1 read ports, 2 + (k-2) stage k.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      select[i] = MASK_SEL_W'(i);
      for (int m = D; m >= 2; m--) begin
        if (stage_valid_q[m] && stage_tag_q[m] == select_tag_q[i]) begin
          select[i] = MASK_SEL_W'(m);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  // Crossbar and operand registers
  always_comb begin
    sources[0] = read_data_q[0];
    sources[1] = read_data_q[1];
    for (int k = 2; k <= D; k++) begin
      sources[k] = stage_data_q[k];
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      operand[i] = '0;
      for (int j = 0; j < MASK_XBAR_INPUTS; j++) begin
        if (select_q[i] == MASK_SEL_W'(j)) begin
          operand[i] = sources[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_q <= operand;
  end

  assign mask_opnd_data0 = operand_q[0];
  assign mask_opnd_data1 = operand_q[1];

endmodule
