# Svir-PRF slice partition: limits from the requirements
kind = "block"
kit = "asap7"

# Size bound at twice the specification's estimate of 22,000 instances for one slice,
# set before the first synthesis. The first synthesis at the largest bypass depth gave
# about 9,400 cells, so the bound only catches growth.
cells = 44000

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the workload's power; 0.6% of it is the slice's own
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the die that 48% utilization gives (129.546 x 62.640 um)
[[goal]]
figure = "die_area_um2"
max = 8115
