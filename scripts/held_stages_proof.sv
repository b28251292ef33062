// The released slice (released) against the slice with held write-back stages (held)
module held_stages_proof
  import prf_pkg::*;
#(
  // 0 for the induction step, else the cycles of the bounded reach
  parameter int REACH_CYCLES = 0
)(
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  input  logic [NUM_RD_PORTS-1:0]       rd_en,
  input  logic [NUM_RD_PORTS*ROW_W-1:0] rd_addr,
  input  logic [1:0]                    wr_en,
  input  logic [2*ROW_W-1:0]            wr_addr,
  input  logic [1:0]                    wr_sel,
  input  logic [NUM_REQ*SEL_W-1:0]      sel_opnd,
  input  logic                          bist_start,
  input  logic [SLICE_W-1:0]            wb_data0,
  input  logic [SLICE_W-1:0]            wb_data1
);

  localparam int ENTRIES = BYPASS_DEPTH - 2;
  localparam int POINTER_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  logic       clk;
  logic       first;
  logic [7:0] cycle;

  logic [1:0][SLICE_SCAN_CHAINS-1:0] scan_out;
  logic [1:0]                        bist_done;
  logic [1:0]                        bist_fail;
  logic [1:0][NUM_REQ-1:0][SLICE_W-1:0] opnd_data;

  held_stages_proof_clock u_clock (
    .clk   (clk),
    .first (first),
    .cycle (cycle)
  );

  // Both slices, scan enable low
  prf_slice released (
    .*,
    .scan_en    (1'b0),
    .scan_out   (scan_out[0]),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .opnd_data0 (opnd_data[0][0]),
    .opnd_data1 (opnd_data[0][1]),
    .opnd_data2 (opnd_data[0][2]),
    .opnd_data3 (opnd_data[0][3]),
    .opnd_data4 (opnd_data[0][4]),
    .opnd_data5 (opnd_data[0][5])
  );

  prf_slice_held held (
    .*,
    .scan_en    (1'b0),
    .scan_out   (scan_out[1]),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .opnd_data0 (opnd_data[1][0]),
    .opnd_data1 (opnd_data[1][1]),
    .opnd_data2 (opnd_data[1][2]),
    .opnd_data3 (opnd_data[1][3]),
    .opnd_data4 (opnd_data[1][4]),
    .opnd_data5 (opnd_data[1][5])
  );

  // Stage mapping: stages 1 and 2 equal, stage k (k >= 3) in entry newest-(k-3)
  logic stages_mapped;

  always_comb begin
    stages_mapped = 1'b1;
    for (int b = 0; b < NUM_WB; b++) begin
      for (int k = 1; k <= 2; k++) begin
        stages_mapped &= released.u_wb_stages.stage[b][k] == held.u_wb_stages.stage[b][k];
      end
      for (int k = 3; k <= BYPASS_DEPTH; k++) begin
        stages_mapped &= released.u_wb_stages.stage[b][k]
                      == held.u_wb_stages.entry[b][POINTER_W'(held.newest - POINTER_W'(k - 3))];
      end
    end
  end

  // Every other register
  logic [NUM_REQ-1:0] operands_equal;

  for (genvar i = 0; i < NUM_REQ; i++) begin : g_operand
    assign operands_equal[i] = released.g_operand[i].u_xbar.operand == held.g_operand[i].u_xbar.operand;
  end

  logic others_equal;

  assign others_equal =
      released.u_north.reset_n        == held.u_north.reset_n
   && released.u_north.read_en        == held.u_north.read_en
   && released.u_north.read_addr      == held.u_north.read_addr
   && released.u_north.write_en       == held.u_north.write_en
   && released.u_north.write_addr     == held.u_north.write_addr
   && released.u_north.write_sel      == held.u_north.write_sel
   && released.u_north.select         == held.u_north.select
   && released.u_north.bist_request   == held.u_north.bist_request
   && released.u_bist.request_seen    == held.u_bist.request_seen
   && released.u_bist.active          == held.u_bist.active
   && released.u_bist.element         == held.u_bist.element
   && released.u_bist.row             == held.u_bist.row
   && released.u_bist.write_phase     == held.u_bist.write_phase
   && released.u_bist.compare_en      == held.u_bist.compare_en
   && released.u_bist.compare_value   == held.u_bist.compare_value
   && released.u_bist.done            == held.u_bist.done
   && released.u_bist.fail            == held.u_bist.fail
   && released.u_read_regs.read_data  == held.u_read_regs.read_data
   && &operands_equal;

  // SRAM cut points: bank b, copy c, half h
  logic [1:0][1:0][1:0] sram_inputs_equal;
  logic [1:0][1:0][1:0] sram_outputs_equal;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 2; c++) begin : g_copy
      for (genvar h = 0; h < 2; h++) begin : g_half
        assign sram_inputs_equal[b][c][h] =
            released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_en
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_en
         && released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_addr
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_addr
         && released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_en
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_en
         && released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_addr
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_addr
         && released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_data
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.write_data;
        assign sram_outputs_equal[b][c][h] =
            released.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_data
              == held.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.read_data;
      end
    end
  end

  // Induction step
  if (REACH_CYCLES == 0) begin : g_step
    // The start state is any that is mapped and not in reset. While reset_n is low the
    // pointer returns to entry 0 but the data keeps moving, so the mapping cannot pass
    // through a reset cycle, and the bounded reach below covers the way back from it.
    always_comb begin
      if (first) begin
        assume (stages_mapped && others_equal);
        assume (released.u_north.reset_n);
      end
      // Same-named macros see equal inputs (asserted below), so they read equal data
      assume (&sram_outputs_equal);
    end

    always_comb begin
      if (cycle == 8'd1) begin
        mapped_after_step: assert (stages_mapped);
        others_after_step: assert (others_equal);
      end
      operand_ports: assert (opnd_data[0] == opnd_data[1]);
      bist_ports: assert (bist_done[0] == bist_done[1] && bist_fail[0] == bist_fail[1]);
      scan_ports: assert (scan_out[0] == scan_out[1]);
      sram_inputs: assert (&sram_inputs_equal);
    end
  end

  // Bounded reach: stages, entries and pointers free in both slices, no reset
  else begin : g_reach
    always_comb begin
      if (first) begin
        assume (others_equal);
      end
      if (cycle < 8'(REACH_CYCLES)) begin
        assume (released.u_north.reset_n);
      end
    end

    always_comb begin
      if (cycle == 8'(REACH_CYCLES)) begin
        mapped_after_reach: assert (stages_mapped);
      end
    end
  end

endmodule

// Proof model of the kit's clock gate: the enable latch is open while CLK is low
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
