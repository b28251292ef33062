// One 128-bit slice of the register file: two banks of four 64x64 SRAMs, the write-back
// stages of both buses, the read data registers and the bypass crossbar of the six operands.
// Addresses and selects are registered on arrival at the north edge, results enter at the
// west edge, and operands leave from registers at the east edge.
module prf_slice
  import prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]        scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]        scan_out,

  // North edge: addresses, selects, BIST
  input  logic [NUM_RD_PORTS-1:0]             rd_en,
  input  logic [NUM_RD_PORTS*ROW_W-1:0]       rd_addr,
  input  logic [1:0]                          wr_en,
  input  logic [2*ROW_W-1:0]                  wr_addr,
  input  logic [1:0]                          wr_sel,
  input  logic [NUM_REQ*SEL_W-1:0]            sel_opnd,
  input  logic                                bist_start,
  output logic                                bist_done,
  output logic                                bist_fail,

  // West edge: write-back data
  input  logic [SLICE_W-1:0]                  wb_data0,
  input  logic [SLICE_W-1:0]                  wb_data1,

  // East edge: operands
  output logic [SLICE_W-1:0]                  opnd_data0,
  output logic [SLICE_W-1:0]                  opnd_data1,
  output logic [SLICE_W-1:0]                  opnd_data2,
  output logic [SLICE_W-1:0]                  opnd_data3,
  output logic [SLICE_W-1:0]                  opnd_data4,
  output logic [SLICE_W-1:0]                  opnd_data5
);

  localparam int BANKS = 2;
  localparam int BYPASS_INPUTS = NUM_WB * (BYPASS_DEPTH - 1);

  logic                                   reset_n;
  logic [NUM_RD_PORTS-1:0]                read_en;
  logic [NUM_RD_PORTS-1:0][ROW_W-1:0]     read_addr;
  logic [BANKS-1:0]                       write_en;
  logic [BANKS-1:0][ROW_W-1:0]            write_addr;
  logic [BANKS-1:0]                       write_sel;
  logic [NUM_REQ-1:0][SEL_W-1:0]          select;
  logic                                   bist_request;

  logic [NUM_WB-1:0][SLICE_W-1:0]         write_source;
  logic [BYPASS_INPUTS-1:0][SLICE_W-1:0]  bypass;

  logic                                   bist_active;
  logic                                   bist_read_en;
  logic                                   bist_write_en;
  logic [ROW_W-1:0]                       bist_row;
  logic                                   bist_write_value;

  logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]   sram_data;
  logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]   port_data;
  logic [BANKS-1:0][SLICE_W-1:0]          bank_write_data;
  logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]   read_data;
  logic [XBAR_INPUTS-1:0][SLICE_W-1:0]    sources;
  logic [NUM_REQ-1:0][SLICE_W-1:0]        operand;

  // North-edge registers
  prf_slice_north_regs u_north (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_sel       (wr_sel),
    .sel_opnd     (sel_opnd),
    .bist_start   (bist_start),
    .reset_n      (reset_n),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_sel    (write_sel),
    .select       (select),
    .bist_request (bist_request)
  );

  // Write-back stages
  prf_slice_wb_stages u_wb_stages (
    .clk          (clk),
    .wb_data0     (wb_data0),
    .wb_data1     (wb_data1),
    .write_source (write_source),
    .bypass       (bypass)
  );

  // BIST engine
  prf_slice_bist u_bist (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (bist_request),
    .sram_data   (port_data),
    .active      (bist_active),
    .read_en     (bist_read_en),
    .write_en    (bist_write_en),
    .row         (bist_row),
    .write_value (bist_write_value),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // Banks: read port 2b+c is copy c of bank b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    prf_slice_bank u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .read_en          (read_en[2*b +: 2]),
      .read_addr        (read_addr[2*b +: 2]),
      .write_en         (write_en[b]),
      .write_addr       (write_addr[b]),
      .write_sel        (write_sel[b]),
      .write_source     (write_source),
      .bist_active      (bist_active),
      .bist_read_en     (bist_read_en),
      .bist_write_en    (bist_write_en),
      .bist_row         (bist_row),
      .bist_write_value (bist_write_value),
      .read_data        (sram_data[2*b +: 2]),
      .write_data       (bank_write_data[b])
    );
  end

  // Read data registers
  prf_slice_read_regs u_read_regs (
    .clk             (clk),
    .test_mode       (test_mode),
    .sram_data       (sram_data),
    .bank_write_data (bank_write_data),
    .port_data       (port_data),
    .read_data       (read_data)
  );

  // Crossbar inputs: read ports 0 to 3, then bus 0 stages 2 to D, then bus 1
  assign sources = {bypass, read_data};

  for (genvar i = 0; i < NUM_REQ; i++) begin : g_operand
    prf_slice_xbar u_xbar (
      .clk     (clk),
      .sources (sources),
      .select  (select[i]),
      .operand (operand[i])
    );
  end

  assign opnd_data0 = operand[0];
  assign opnd_data1 = operand[1];
  assign opnd_data2 = operand[2];
  assign opnd_data3 = operand[3];
  assign opnd_data4 = operand[4];
  assign opnd_data5 = operand[5];

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
