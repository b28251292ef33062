# Svir-PRF slice partition, 1.0 GHz speed grade: limits from the requirements, with the
# core clock at 1.000 ns. Everything else is as for the 850 MHz grade: same cells bound,
# drop share, layers and outline, so the grade drops into the same floorplan.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 22,000 instances for one slice
cells = 44000

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the workload's power; 0.6% of it is the slice's own
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# The specification's SRAM power at full rate is given at 850 MHz; scaled to 1,000 MHz
[power]
macro_mw.fakeregfile_64x64 = 1.412

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Same outline as the 850 MHz grade (129.546 x 62.640 um)
[[goal]]
figure = "die_area_um2"
max = 8115
