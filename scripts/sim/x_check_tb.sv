// Four-state start of prf_top: no control output is unknown once its reset has ended
module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prf_pkg::*;

  `include "prf_top_pins.svh"
  `include "core_clock.svh"

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int READY_WITHIN = 12;
  localparam int TRAFFIC_CYCLES = 48;
  localparam int SHOWN = 20;

  // Control outputs: the scheduler and the AXI master act on them in every cycle, with
  // no qualifier, so an unknown value there is taken as a random decision.
  bit   core_checked;
  bit   axi_checked;
  int   errors;
  int   checks;
  int   shown;

  task automatic fail(string text);
    errors++;
    if (shown < SHOWN) begin
      $display("x check: %s", text);
      shown++;
    end
  endtask

  always @(negedge clk) begin
    if (axi_checked) begin
      checks++;
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail($sformatf("at %0t: awready %b wready %b arready %b bvalid %b rvalid %b", $realtime,
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail($sformatf("at %0t: bresp %b with bvalid", $realtime, axi_bresp));
      end
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) begin
        fail($sformatf("at %0t: rresp %b rdata %h with rvalid", $realtime, axi_rresp, axi_rdata));
      end
    end
    if (core_checked) begin
      checks++;
      if ($isunknown({ready, replay, mask_replay})) begin
        fail($sformatf("at %0t: ready %b replay %b mask_replay %b", $realtime, ready, replay, mask_replay));
      end
    end
  end

  initial begin
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_DATA_W-1:0] id_value;
    logic [1:0] response;
    int waited;
    realtime axi_release;

    // The ID of the sources under test (0x5052_4602 with ECO 2)
    if (!$value$plusargs("id_value=%h", id_value)) id_value = 32'h5052_4601;

    drive_idle_inputs();
    for (int i = 0; i < TOP_SCAN_CHAINS; i++) scan_in[i] = $urandom_range(1);
    test_mode = 1'b0;
    scan_en = 1'b0;
    start_clock_enable();

    // Both resets from the first cycle, each released after its shortest length
    fork
      reset_both(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      begin
        repeat (2 * AXI_RESET_CYCLES) @(posedge clk);
        #(DRIVE);
        axi_checked = 1;
        axi_release = $realtime;
      end
    join
    core_checked = 1;
    $display("x check: axi_rst_n released at %0t, rst_n at %0t, AXI enable phase %0d",
             axi_release, $realtime, axi_phase);

    waited = 0;
    while (ready !== 1'b1) begin
      @(posedge clk);
      #(DRIVE);
      if (++waited > READY_WITHIN) begin
        fail($sformatf("ready not high %0d cycles after rst_n rose", READY_WITHIN));
        break;
      end
    end

    // Requests, write-backs and AXI accesses with known values
    fork
      for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
        drive_core_inputs();
        req_valid = $urandom;
        mask_req_valid = $urandom;
        wb_valid = $urandom;
        mask_wb_valid = $urandom;
        @(posedge clk);
        #(DRIVE);
      end
      begin
        axi_read(12'h000, data, response, 64);
        if (data !== id_value || response !== 2'b00) fail($sformatf("ID read %h, response %b", data, response));
        axi_write(12'h004, 32'h0000_0001, 4'h1, response, 64);
        axi_read(12'h008, data, response, 64);
        axi_read(12'h024, data, response, 64);
      end
    join
    drive_core_inputs();
    repeat (8) @(posedge clk);

    if (errors > 0) begin
      $error("x check: FAIL, %0d unknown control outputs in %0d checks", errors, checks);
    end else begin
      $display("x check: PASS, %0d cycle checks, no control output unknown after reset", checks);
    end
    $finish;
  end

endmodule
