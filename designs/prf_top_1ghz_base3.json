{
  "top": "prf_top",
  "files": [
    "build/sbase2/src/rtl/prf_pkg.sv",
    "build/sbase2/src/rtl/prf_clock_gate.sv",
    "build/sbase2/src/rtl/prf_slice.sv",
    "build/sbase2/src/rtl/prf_slice_bank.sv",
    "build/sbase2/src/rtl/prf_slice_bist.sv",
    "build/sbase2/src/rtl/prf_slice_north_regs.sv",
    "build/sbase2/src/rtl/prf_slice_read_regs.sv",
    "build/sbase2/src/rtl/prf_slice_wb_stages.sv",
    "build/sbase2/src/rtl/prf_slice_xbar.sv",
    "build/sbase2/src/rtl/prf_sram_128x64.sv",
    "build/sbase2/src/rtl/prf_sram_64x64.sv",
    "build/sbase2/src/rtl/prf_top.sv",
    "build/sbase2/src/rtl/prf_top_arbiter.sv",
    "build/sbase2/src/rtl/prf_top_axi.sv",
    "build/sbase2/src/rtl/prf_top_bist.sv",
    "build/sbase2/src/rtl/prf_top_clocks.sv",
    "build/sbase2/src/rtl/prf_top_counter.sv",
    "build/sbase2/src/rtl/prf_top_mask.sv",
    "build/sbase2/src/rtl/prf_top_mask_bist.sv",
    "build/sbase2/src/rtl/prf_top_reset.sv",
    "build/sbase2/src/rtl/prf_top_slice_port.sv",
    "build/sbase2/src/rtl/prf_top_status.sv",
    "build/sbase2/src/rtl/prf_top_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "build/sbase2/src/tb/prf_tb_pkg.sv",
      "build/sbase2/src/tb/prf_ref_model.sv",
      "build/sbase2/src/tb/prf_axi_master.sv",
      "build/sbase2/src/tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/protocol_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=random +seed=2 +period_ns=1.000",
      "+test=directed +seed=1 +period_ns=1.000",
      "+test=reset +seed=1 +period_ns=1.000",
      "+test=reset +seed=2 +period_ns=1.000",
      "+test=axi +seed=1 +period_ns=1.000",
      "+test=bist +seed=1 +period_ns=1.000",
      "+test=mask +seed=1 +period_ns=1.000",
      "+test=protocol +seed=1 +period_ns=1.000",
      "+test=capture +seed=1 +period_ns=1.000",
      "+test=capture_mask +seed=1 +period_ns=1.000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/sbase2/src/tb/prf_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "prf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf_top_1ghz_base3.vars.tcl",
    "sdc": [
      "constraints/prf_top_1ghz/func.sdc"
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
