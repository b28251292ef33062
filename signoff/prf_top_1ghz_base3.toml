# The third base of the 1.0 GHz grade's top: release 2.2's function at 1.0 GHz on the
# grade's second slice base (the late write-back stages held in place), placed four times,
# in release 1.2's outline and pins. The top's RTL and netlist are ECO 2's; the design
# description names the copy of the sources that carries the new slice.
include = "signoff/prf_top_1ghz.limits.toml"
design = "designs/prf_top_1ghz_base3.json"

[files]
synth = "build/eco2/synth/prf_top.v"
def = "build/base3/prf_top/final/prf_top.def"
gds = "build/base3/prf_top/final/prf_top.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = "build/kit_views/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/kit_views/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

# The hardened slice, placed four times
[[macro]]
name = "prf_slice"
report = "build/signoff/prf_slice_1ghz_base2/report.json"
lef = "build/sbase2/prf_slice/views/prf_slice.lef"
gds = "build/sbase2/prf_slice/final/prf_slice.gds"
lib = { slow = "build/sbase2/prf_slice/views/prf_slice_slow.lib", fast = "build/sbase2/prf_slice/views/prf_slice_fast.lib", typical = "build/sbase2/prf_slice/views/prf_slice_typical.lib" }
model = ["build/sbase2/src/rtl/prf_pkg.sv", "build/sbase2/src/rtl/prf_clock_gate.sv", "build/sbase2/src/rtl/prf_slice.sv", "build/sbase2/src/rtl/prf_slice_bank.sv", "build/sbase2/src/rtl/prf_slice_bist.sv",
         "build/sbase2/src/rtl/prf_slice_north_regs.sv", "build/sbase2/src/rtl/prf_slice_read_regs.sv", "build/sbase2/src/rtl/prf_slice_wb_stages.sv",
         "build/sbase2/src/rtl/prf_slice_xbar.sv", "build/sbase2/src/rtl/prf_sram_64x64.sv"]

# Outputs beyond the specification's list, with the replay budget (Interface, Read requests)
[[timing.port]]
name = ["ready", "mask_replay*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.59]

[[mode]]
name = "func"
sdc = ["constraints/prf_top_1ghz/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf_top_1ghz/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top_1ghz/shift.sdc"]

# Supply feed points: each bump's pad (16 um, on a 50 um pitch) over the M9
# straps of its net, as the top's finish stage writes them
# (build/base3/prf_top/final/power_sources.toml), the grade's grid. The finish stage
# stops while this entry differs from that file.
[power]
sources.VDD = [
  ["M9", 52.560, 28.460],
  ["M9", 52.560, 32.460],
  ["M9", 52.560, 36.460],
  ["M9", 52.560, 40.460],
  ["M9", 52.560, 44.460],
  ["M9", 47.360, 28.460],
  ["M9", 47.360, 32.460],
  ["M9", 47.360, 36.460],
  ["M9", 47.360, 40.460],
  ["M9", 47.360, 44.460],
  ["M9", 42.160, 28.460],
  ["M9", 42.160, 32.460],
  ["M9", 42.160, 36.460],
  ["M9", 42.160, 40.460],
  ["M9", 42.160, 44.460],
  ["M9", 36.960, 28.460],
  ["M9", 36.960, 32.460],
  ["M9", 36.960, 36.460],
  ["M9", 36.960, 40.460],
  ["M9", 36.960, 44.460],
  ["M9", 52.560, 128.460],
  ["M9", 52.560, 132.460],
  ["M9", 52.560, 136.460],
  ["M9", 52.560, 140.460],
  ["M9", 52.560, 144.460],
  ["M9", 47.360, 128.460],
  ["M9", 47.360, 132.460],
  ["M9", 47.360, 136.460],
  ["M9", 47.360, 140.460],
  ["M9", 47.360, 144.460],
  ["M9", 42.160, 128.460],
  ["M9", 42.160, 132.460],
  ["M9", 42.160, 136.460],
  ["M9", 42.160, 140.460],
  ["M9", 42.160, 144.460],
  ["M9", 36.960, 128.460],
  ["M9", 36.960, 132.460],
  ["M9", 36.960, 136.460],
  ["M9", 36.960, 140.460],
  ["M9", 36.960, 144.460],
  ["M9", 52.560, 228.460],
  ["M9", 52.560, 232.460],
  ["M9", 52.560, 236.460],
  ["M9", 52.560, 240.460],
  ["M9", 52.560, 244.460],
  ["M9", 47.360, 228.460],
  ["M9", 47.360, 232.460],
  ["M9", 47.360, 236.460],
  ["M9", 47.360, 240.460],
  ["M9", 47.360, 244.460],
  ["M9", 42.160, 228.460],
  ["M9", 42.160, 232.460],
  ["M9", 42.160, 236.460],
  ["M9", 42.160, 240.460],
  ["M9", 42.160, 244.460],
  ["M9", 36.960, 228.460],
  ["M9", 36.960, 232.460],
  ["M9", 36.960, 236.460],
  ["M9", 36.960, 240.460],
  ["M9", 36.960, 244.460],
  ["M9", 99.360, 78.460],
  ["M9", 99.360, 82.460],
  ["M9", 99.360, 86.460],
  ["M9", 99.360, 90.460],
  ["M9", 99.360, 94.460],
  ["M9", 94.160, 78.460],
  ["M9", 94.160, 82.460],
  ["M9", 94.160, 86.460],
  ["M9", 94.160, 90.460],
  ["M9", 94.160, 94.460],
  ["M9", 88.960, 78.460],
  ["M9", 88.960, 82.460],
  ["M9", 88.960, 86.460],
  ["M9", 88.960, 90.460],
  ["M9", 88.960, 94.460],
  ["M9", 99.360, 178.460],
  ["M9", 99.360, 182.460],
  ["M9", 99.360, 186.460],
  ["M9", 99.360, 190.460],
  ["M9", 99.360, 194.460],
  ["M9", 94.160, 178.460],
  ["M9", 94.160, 182.460],
  ["M9", 94.160, 186.460],
  ["M9", 94.160, 190.460],
  ["M9", 94.160, 194.460],
  ["M9", 88.960, 178.460],
  ["M9", 88.960, 182.460],
  ["M9", 88.960, 186.460],
  ["M9", 88.960, 190.460],
  ["M9", 88.960, 194.460],
  ["M9", 99.360, 278.460],
  ["M9", 99.360, 282.460],
  ["M9", 99.360, 286.460],
  ["M9", 99.360, 290.460],
  ["M9", 99.360, 294.460],
  ["M9", 94.160, 278.460],
  ["M9", 94.160, 282.460],
  ["M9", 94.160, 286.460],
  ["M9", 94.160, 290.460],
  ["M9", 94.160, 294.460],
  ["M9", 88.960, 278.460],
  ["M9", 88.960, 282.460],
  ["M9", 88.960, 286.460],
  ["M9", 88.960, 290.460],
  ["M9", 88.960, 294.460],
]
sources.VSS = [
  ["M9", 49.960, 78.460],
  ["M9", 49.960, 82.460],
  ["M9", 49.960, 86.460],
  ["M9", 49.960, 90.460],
  ["M9", 49.960, 94.460],
  ["M9", 44.760, 78.460],
  ["M9", 44.760, 82.460],
  ["M9", 44.760, 86.460],
  ["M9", 44.760, 90.460],
  ["M9", 44.760, 94.460],
  ["M9", 39.560, 78.460],
  ["M9", 39.560, 82.460],
  ["M9", 39.560, 86.460],
  ["M9", 39.560, 90.460],
  ["M9", 39.560, 94.460],
  ["M9", 49.960, 178.460],
  ["M9", 49.960, 182.460],
  ["M9", 49.960, 186.460],
  ["M9", 49.960, 190.460],
  ["M9", 49.960, 194.460],
  ["M9", 44.760, 178.460],
  ["M9", 44.760, 182.460],
  ["M9", 44.760, 186.460],
  ["M9", 44.760, 190.460],
  ["M9", 44.760, 194.460],
  ["M9", 39.560, 178.460],
  ["M9", 39.560, 182.460],
  ["M9", 39.560, 186.460],
  ["M9", 39.560, 190.460],
  ["M9", 39.560, 194.460],
  ["M9", 49.960, 278.460],
  ["M9", 49.960, 282.460],
  ["M9", 49.960, 286.460],
  ["M9", 49.960, 290.460],
  ["M9", 49.960, 294.460],
  ["M9", 44.760, 278.460],
  ["M9", 44.760, 282.460],
  ["M9", 44.760, 286.460],
  ["M9", 44.760, 290.460],
  ["M9", 44.760, 294.460],
  ["M9", 39.560, 278.460],
  ["M9", 39.560, 282.460],
  ["M9", 39.560, 286.460],
  ["M9", 39.560, 290.460],
  ["M9", 39.560, 294.460],
  ["M9", 101.960, 28.460],
  ["M9", 101.960, 32.460],
  ["M9", 101.960, 36.460],
  ["M9", 101.960, 40.460],
  ["M9", 101.960, 44.460],
  ["M9", 96.760, 28.460],
  ["M9", 96.760, 32.460],
  ["M9", 96.760, 36.460],
  ["M9", 96.760, 40.460],
  ["M9", 96.760, 44.460],
  ["M9", 91.560, 28.460],
  ["M9", 91.560, 32.460],
  ["M9", 91.560, 36.460],
  ["M9", 91.560, 40.460],
  ["M9", 91.560, 44.460],
  ["M9", 101.960, 128.460],
  ["M9", 101.960, 132.460],
  ["M9", 101.960, 136.460],
  ["M9", 101.960, 140.460],
  ["M9", 101.960, 144.460],
  ["M9", 96.760, 128.460],
  ["M9", 96.760, 132.460],
  ["M9", 96.760, 136.460],
  ["M9", 96.760, 140.460],
  ["M9", 96.760, 144.460],
  ["M9", 91.560, 128.460],
  ["M9", 91.560, 132.460],
  ["M9", 91.560, 136.460],
  ["M9", 91.560, 140.460],
  ["M9", 91.560, 144.460],
  ["M9", 101.960, 228.460],
  ["M9", 101.960, 232.460],
  ["M9", 101.960, 236.460],
  ["M9", 101.960, 240.460],
  ["M9", 101.960, 244.460],
  ["M9", 96.760, 228.460],
  ["M9", 96.760, 232.460],
  ["M9", 96.760, 236.460],
  ["M9", 96.760, 240.460],
  ["M9", 96.760, 244.460],
  ["M9", 91.560, 228.460],
  ["M9", 91.560, 232.460],
  ["M9", 91.560, 236.460],
  ["M9", 91.560, 240.460],
  ["M9", 91.560, 244.460],
]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The register map's writable fields are bits 1:0 of CONFIG, ERROR and BIST_CTRL
[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable field above bit 1, so writes ignore these data bits (Interface, register map)"

# Chain definition handed off with this base, written by the flow (flow/chains.tcl). Its
# chains follow its own placement, so it has a file of its own: releases 2.1 and 2.2 keep
# handoff/1ghz/prf_top.chains and release 2.3 handoff/base2/prf_top.chains.
[[rebuilt]]
committed = "handoff/base3/prf_top.chains"
built = "build/base3/prf_top/final/prf_top.chains"

# A drop-in for release 1.2: the ports, pin shapes, pin order and outline of its top (ECO
# 1's); placement, clock tree, routing and chains are this base's own
[frozen]
start = "build/eco1/final/prf_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's third base replaces release 1.2's top in the same chip floorplan"

# Targets against release 2.3 (runs/signoff.csv, prf_top_1ghz_base2): power at the
# workload at most 105.4 mW (108.38 mW less four slices' 0.74 mW), the top's leakage not
# above 3.31 uW, setup at SS in every mode no more than 10 ps under release 2.3's (func and
# capture 115.3 ps, shift 118.7 ps), hold at FF and SS at least 0 in every mode
[[goal]]
figure = "power_mw"
max = 105.4

[[goal]]
figure = "leakage_power_mw"
max = 0.0033085

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1053

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.1053

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.1087

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_capture_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0
