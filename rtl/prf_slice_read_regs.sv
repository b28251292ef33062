// Read data registers, with the memory bypass of test mode
module prf_slice_read_regs
  import prf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  test_mode,
  input  logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]  sram_data,
  input  logic [1:0][SLICE_W-1:0]               bank_write_data,
  output logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]  port_data,
  output logic [NUM_RD_PORTS-1:0][SLICE_W-1:0]  read_data
);

  // In test mode port p takes its bank's SRAM write data, so that scan test reaches the
  // crossbar and the write path without the SRAMs. The BIST engine compares the same
  // data, since an SRAM output that reached a scan cell would capture an unknown value.
  always_comb begin
    for (int p = 0; p < NUM_RD_PORTS; p++) begin
      port_data[p] = test_mode ? bank_write_data[p/2] : sram_data[p];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= port_data;
  end

endmodule
