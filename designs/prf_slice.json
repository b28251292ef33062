{
  "top": "prf_slice",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_slice.sv",
    "rtl/prf_slice_bank.sv",
    "rtl/prf_slice_bist.sv",
    "rtl/prf_slice_north_regs.sv",
    "rtl/prf_slice_read_regs.sv",
    "rtl/prf_slice_wb_stages.sv",
    "rtl/prf_slice_xbar.sv",
    "rtl/prf_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prf_tb",
    "files": [
      "rtl/prf_clock_gate.sv",
      "rtl/prf_sram_128x64.sv",
      "rtl/prf_top.sv",
      "rtl/prf_top_arbiter.sv",
      "rtl/prf_top_axi.sv",
      "rtl/prf_top_bist.sv",
      "rtl/prf_top_clocks.sv",
      "rtl/prf_top_counter.sv",
      "rtl/prf_top_mask.sv",
      "rtl/prf_top_mask_bist.sv",
      "rtl/prf_top_reset.sv",
      "rtl/prf_top_slice_port.sv",
      "rtl/prf_top_status.sv",
      "rtl/prf_top_writeback.sv",
      "macros/fakeregfile_128x64.v",
      "tb/prf_tb_pkg.sv",
      "tb/prf_ref_model.sv",
      "tb/prf_axi_master.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/protocol_cases.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=axi +seed=1",
      "+test=bist +seed=1",
      "+test=mask +seed=1",
      "+test=protocol +seed=1",
      "+test=capture +seed=1",
      "+test=capture_mask +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/prf_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf_slice.vars.tcl",
    "sdc": [
      "constraints/prf_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
