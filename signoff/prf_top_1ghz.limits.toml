# Svir-PRF top level, 1.0 GHz speed grade: limits from the requirements, with the core
# clock at 1.000 ns and the AXI4-Lite clock divided by two from it (500 MHz). The core
# ports keep the specification's delays, since the neighbours' registers and wires do not
# get faster with this block. Cells bound, drop share, layers and outline are as for the
# 850 MHz grade.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 10,000 instances for the top's own logic
cells = 20000

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the workload's power; 1.8% of it is the top's, bump to slice pin
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's SRAM power at full rate is given at 850 MHz; scaled to 1,000 MHz
[power]
macro_mw.fakeregfile_128x64 = 2.118

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift_clk_top", "shift_clk_slice0", "shift_clk_slice1", "shift_clk_slice2", "shift_clk_slice3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Port budgets

[[timing.port]]
name = ["req_*", "mask_req_*", "rst_n", "clk_axi_en"]
modes = ["func", "capture"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["wb_*", "mask_wb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["opnd_*", "mask_opnd_*", "replay*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.590]

# The specification gives 940 ps of a 2.352 ns AXI cycle (40%). At 2.000 ns the same
# share is 800 ps. 940 ps on both sides would leave 85 ps for the specified path from
# axi_rst_n straight to the ready and valid outputs.
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the sustained workload: the same cycles as the 850 MHz grade

[[goal]]
figure = "bench_operands_per_cycle"
min = 6.0

[[goal]]
figure = "bench_writebacks_per_cycle"
min = 2.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 6

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 3

# Same outline as the 850 MHz grade: four slices with their channels and the top region
# above them (139.536 x 322.920 um)
[[goal]]
figure = "die_area_um2"
max = 45060
