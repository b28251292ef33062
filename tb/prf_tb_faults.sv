// Fault bench: the testbench with SRAM faults and counter values planted inside the design
module prf_tb_faults;

  timeunit 1ns;
  timeprecision 1ps;

  import prf_tb_pkg::*;

  prf_tb tb ();

  initial fault_bench_present = 1'b1;

  // A fault is written into the model's array 50 ps after every falling edge, after the
  // bench has driven its inputs and before the next rising edge reads the array. A write of
  // the row at that rising edge is overwritten again half a cycle later.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 2; c++) begin : g_copy
      for (genvar h = 0; h < 2; h++) begin : g_half
        bit aggressor_was = 1'b0;

        always @(negedge tb.clk) begin
          #0.05;
          if (slice_fault.kind != FAULT_NONE && slice_fault.sram == 4 * b + 2 * c + h) begin
            if (slice_fault.kind == FAULT_STUCK)
              tb.dut.u_slice0.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.u_macro.mem[slice_fault.row][slice_fault.bit_index]
                = slice_fault.value;
            else if (!aggressor_was &&
                     tb.dut.u_slice0.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.u_macro.mem[slice_fault.aggressor][slice_fault.bit_index])
              tb.dut.u_slice0.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.u_macro.mem[slice_fault.row][slice_fault.bit_index] = 1'b1;
            aggressor_was =
              tb.dut.u_slice0.g_bank[b].u_bank.g_copy[c].g_half[h].u_sram.u_macro.mem[slice_fault.aggressor][slice_fault.bit_index];
          end
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_mask_copy
    bit aggressor_was = 1'b0;

    always @(negedge tb.clk) begin
      #0.05;
      if (mask_fault.kind != FAULT_NONE && mask_fault.sram == c) begin
        if (mask_fault.kind == FAULT_STUCK)
          tb.dut.u_mask.g_copy[c].u_sram.u_macro.mem[mask_fault.row][mask_fault.bit_index] = mask_fault.value;
        else if (!aggressor_was && tb.dut.u_mask.g_copy[c].u_sram.u_macro.mem[mask_fault.aggressor][mask_fault.bit_index])
          tb.dut.u_mask.g_copy[c].u_sram.u_macro.mem[mask_fault.row][mask_fault.bit_index] = 1'b1;
        aggressor_was = tb.dut.u_mask.g_copy[c].u_sram.u_macro.mem[mask_fault.aggressor][mask_fault.bit_index];
      end
    end
  end

  // Counter load: forced over one rising edge, then released, after which the counter
  // counts on from the loaded value
  always @(negedge tb.clk) begin
    #0.05;
    if (counter_load_request) begin
      case (counter_load_index)
        0: force tb.dut.u_status.u_cnt_replay.count = counter_load_value;
        1: force tb.dut.u_status.u_cnt_conflict.count = counter_load_value;
        2: force tb.dut.u_status.u_cnt_wb_conflict.count = counter_load_value;
        default: force tb.dut.u_status.u_cnt_wb_drop.count = counter_load_value;
      endcase
      @(negedge tb.clk);
      #0.05;
      case (counter_load_index)
        0: release tb.dut.u_status.u_cnt_replay.count;
        1: release tb.dut.u_status.u_cnt_conflict.count;
        2: release tb.dut.u_status.u_cnt_wb_conflict.count;
        default: release tb.dut.u_status.u_cnt_wb_drop.count;
      endcase
      counter_load_request = 1'b0;
    end
  end

endmodule
