// Scan shift through every chain of the netlists, with the design's own staggered clocks
module shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prf_pkg::*;

  `include "prf_top_pins.svh"
  `include "shift_cells.svh"

  // Tester clock, 500 MHz: rising edges at 1 + 2k ns. Outputs are strobed 0.5 ns and
  // inputs changed 0.8 ns after slice 3's pulse; the slices' clock pins are looked at
  // 0.3 ns after each edge.
  localparam realtime SAMPLE = 0.3ns;
  localparam realtime STROBE = 0.5ns;
  localparam realtime DRIVE = 0.8ns;
  localparam int FLUSH_ROUNDS = MAX_LENGTH + 8;
  localparam int SHOWN = 20;

  initial clk = 1'b0;
  always #1ns clk = ~clk;

  logic [63:0] table_word [CELLS];
  int          cell_chain [CELLS];
  int          cell_position [CELLS];
  bit          cell_prefix [CELLS];
  bit          cell_suffix [CELLS];
  int          chain_length [CHAINS];
  bit          chain_parity [CHAINS];
  int          cell_at [CHAINS][MAX_LENGTH+1];
  bit          flush_bits [CHAINS][FLUSH_ROUNDS];
  logic        loaded [CELLS];
  logic        captured [CELLS];
  int          errors;
  int          shown;

  task automatic fail(string text);
    errors++;
    if (shown < SHOWN) begin
      $display("shift check: %s", text);
      shown++;
    end
  endtask

  // One tester cycle; the slices' clock pins are sampled in its high phase
  task automatic tester_edge(logic [NUM_SLICES-1:0] slice_pulses, string phase);
    logic [NUM_SLICES-1:0] seen;
    @(posedge clk);
    #(SAMPLE);
    seen = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
    if (seen !== slice_pulses) begin
      fail($sformatf("%s: slice clocks %b at %0t, expected %b", phase, seen, $realtime, slice_pulses));
    end
  endtask

  // One shift round: the top's pulse, then slice 0 to slice 3
  task automatic shift_round(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] strobe, input string phase);
    scan_in[CHAINS-1:0] = bits;
    tester_edge('0, phase);
    for (int k = 0; k < NUM_SLICES; k++) begin
      tester_edge(NUM_SLICES'(1) << k, phase);
    end
    #(STROBE - SAMPLE);
    strobe = scan_out[CHAINS-1:0];
    #(DRIVE - STROBE);
  endtask

  task automatic scan_test(int capture_pulses);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] strobe;
    logic expected;
    int changed;
    int known;
    string name;

    name = $sformatf("%0d-pulse capture", capture_pulses);
    scan_en = 1'b1;

    // Flush: every chain's output is its input, delayed by its length
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = $urandom_range(1);
        flush_bits[c][round] = bits[c];
      end
      shift_round(bits, strobe, {name, ", flush"});
      for (int c = 0; c < CHAINS; c++) begin
        if (round >= chain_length[c] - 1) begin
          expected = flush_bits[c][round - chain_length[c] + 1] ^ chain_parity[c];
          if (strobe[c] !== expected) begin
            fail($sformatf("%s, flush: chain %0d round %0d out %b, expected %b", name, c, round, strobe[c], expected));
          end
        end
      end
    end

    // Load: each cell holds the bit that entered its chain position rounds ago
    for (int i = 0; i < CELLS; i++) begin
      loaded[i] = ~cell_qn[i];
      expected = flush_bits[cell_chain[i]][FLUSH_ROUNDS - cell_position[i]] ^ cell_prefix[i];
      if (loaded[i] !== expected) begin
        fail($sformatf("%s, load: chain %0d position %0d holds %b, expected %b",
                       name, cell_chain[i], cell_position[i], loaded[i], expected));
      end
    end

    // Capture with every group's clock
    scan_en = 1'b0;
    for (int pulse = 0; pulse < capture_pulses; pulse++) begin
      tester_edge('1, {name, ", capture"});
    end
    #(STROBE - SAMPLE);
    changed = 0;
    known = 0;
    for (int i = 0; i < CELLS; i++) begin
      captured[i] = ~cell_qn[i];
      if (!$isunknown(captured[i])) known++;
      if (captured[i] !== loaded[i]) changed++;
    end
    strobe = scan_out[CHAINS-1:0];
    #(DRIVE - STROBE);
    $display("shift check: %s: %0d of %0d cells captured a known value, %0d changed", name, known, CELLS, changed);
    if (changed == 0) begin
      fail($sformatf("%s: no cell changed in capture", name));
    end
    // A cell that captures X loses its bit in every pattern, so each one is a failure
    for (int i = 0; i < CELLS; i++) begin
      if ($isunknown(captured[i])) begin
        fail($sformatf("%s: cell %0d (chain %0d position %0d) captured no known value",
                       name, i, cell_chain[i], cell_position[i]));
      end
    end

    // Unload: the captured values leave last cell first
    scan_en = 1'b1;
    for (int shifted = 0; shifted < MAX_LENGTH; shifted++) begin
      if (shifted > 0) begin
        for (int c = 0; c < CHAINS; c++) bits[c] = $urandom_range(1);
        shift_round(bits, strobe, {name, ", unload"});
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (shifted < chain_length[c]) begin
          int at = cell_at[c][chain_length[c] - shifted];
          expected = captured[at] ^ cell_suffix[at];
          if (strobe[c] !== expected) begin
            fail($sformatf("%s, unload: chain %0d bit %0d (position %0d) out %b, expected %b",
                           name, c, shifted, chain_length[c] - shifted, strobe[c], expected));
          end
        end
      end
    end
  endtask

  initial begin
    string table_file;
    if (!$value$plusargs("cell_table=%s", table_file)) $fatal(1, "shift check: no +cell_table=FILE");
    $readmemh(table_file, table_word);
    for (int c = 0; c < CHAINS; c++) chain_length[c] = 0;
    for (int i = 0; i < CELLS; i++) begin
      if ($isunknown(table_word[i])) $fatal(1, "shift check: cell table entry %0d unread", i);
      cell_chain[i] = int'(table_word[i][63:48]);
      cell_position[i] = int'(table_word[i][47:32]);
      cell_prefix[i] = table_word[i][16];
      cell_suffix[i] = table_word[i][0];
      cell_at[cell_chain[i]][cell_position[i]] = i;
      if (cell_position[i] > chain_length[cell_chain[i]]) chain_length[cell_chain[i]] = cell_position[i];
    end
    for (int i = 0; i < CELLS; i++) begin
      if (cell_position[i] == chain_length[cell_chain[i]]) chain_parity[cell_chain[i]] = cell_prefix[i] ^ cell_suffix[i];
    end

    // Shift mode; the ring takes the top state while scan_en is low
    drive_idle_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clk_axi_en = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge clk);
    #(DRIVE);

    scan_test(2);
    scan_test(1);

    if (errors > 0) begin
      $error("shift check: FAIL, %0d mismatches", errors);
    end else begin
      $display("shift check: PASS, %0d chains, %0d cells, load, two-pulse and one-pulse capture, unload", CHAINS, CELLS);
    end
    $finish;
  end

endmodule
