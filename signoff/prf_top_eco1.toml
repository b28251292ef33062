include = "signoff/prf_top.limits.toml"
design = "eco/prf_top_eco1.json"

[files]
synth = "build/eco1/synth/prf_top.v"
def = "build/eco1/final/prf_top.def"
gds = "build/eco1/final/prf_top.gds"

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
report = "build/signoff/prf_slice/report.json"
lef = "build/prf_slice/views/prf_slice.lef"
gds = "build/prf_slice/final/prf_slice.gds"
lib = { slow = "build/prf_slice/views/prf_slice_slow.lib", fast = "build/prf_slice/views/prf_slice_fast.lib", typical = "build/prf_slice/views/prf_slice_typical.lib" }
model = ["build/eco1/src/rtl/prf_pkg.sv", "build/eco1/src/rtl/prf_slice.sv", "build/eco1/src/rtl/prf_slice_bank.sv", "build/eco1/src/rtl/prf_slice_bist.sv",
         "build/eco1/src/rtl/prf_slice_north_regs.sv", "build/eco1/src/rtl/prf_slice_read_regs.sv", "build/eco1/src/rtl/prf_slice_wb_stages.sv",
         "build/eco1/src/rtl/prf_slice_xbar.sv", "build/eco1/src/rtl/prf_sram_64x64.sv"]

# Outputs beyond the specification's list, with the replay budget (Interface, Read requests)
[[timing.port]]
name = ["ready", "mask_replay*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.59]

[[mode]]
name = "func"
sdc = ["constraints/prf_top/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top/shift.sdc"]

# Supply feed points: each bump's pad (16 um, on a 50 um pitch) over the M9
# straps of its net, as the top's finish stage writes them
# (build/prf_top/final/power_sources.toml). They move with the die, and the
# finish stage stops while this entry differs from that file.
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

# Chain definition handed off with the ECO's top, written by the flow (flow/chains.tcl)
[[rebuilt]]
committed = "eco/handoff/prf_top.chains"
built = "build/eco1/final/prf_top.chains"

# The release's routed top, which the ECO changes only where its patch needs
[frozen]
start = "build/prf_top/final/prf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Removed: the gates and repair buffers of the old replay count, which drive nothing once
# the three count registers take the new cone (build/eco1/pnr/5_patch.log). Added to the
# clock tree: the new flop that holds the refusal of cycle R+1, on a leaf of the top's tree.
except = ["_07384_", "_07385_", "_07386_", "_07387_", "_07388_", "_07389_", "_07390_", "_07391_",
          "rebuffer6446", "rebuffer6794", "rebuffer6795", "rebuffer6871",
          "u_status.refuse_q$_SDFF_PP0_"]
reason = "the ECO removes the old replay count's dead gates and adds the refusal flop on the top's clock tree"

# Targets of the ECO, set from the synthesized patch before its first run
# (build/eco1/pnr/eco1_cone.txt): the cones of the three changed registers
# and the new one take 15 gates and one flop, and at most the 21 cells of the
# old cones can die. No cell of the release moves or changes size.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
