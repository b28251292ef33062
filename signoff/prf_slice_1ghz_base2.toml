# The 1.0 GHz grade's second slice base: release 2.2's function with the late write-back
# stages held in place, in release 1.2's slice outline and pins
include = "signoff/prf_slice_1ghz.limits.toml"
design = "designs/prf_slice_1ghz_base2.json"

[files]
synth = "build/sbase2/synth/prf_slice/prf_slice.v"
def = "build/sbase2/prf_slice/final/prf_slice.def"
gds = "build/sbase2/prf_slice/final/prf_slice.gds"

[[macro]]
name = "fakeregfile_64x64"
lib = "build/kit_views/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/prf_slice_1ghz/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf_slice_1ghz/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_slice_1ghz/shift.sdc"]

# Port budgets of the partition, derived from the top's as for the 850 MHz grade (Timing
# constraints, Speed grade at 1.0 GHz): the same delays in ns at the shorter period

[[timing.port]]
name = ["rst_n", "rd_*", "wr_*", "sel_opnd*", "bist_start"]
modes = ["func", "capture"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "capture"]
output_ns = [0.0, 0.26]

[[timing.port]]
name = ["wb_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["opnd_data*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 86.0]
output_pct = [0.0, 86.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Activity of the sustained workload, from its first full-issue cycle to its last
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Chain definition handed off with this base, written by the flow (flow/chains.tcl)
[[rebuilt]]
committed = "handoff/sbase2/prf_slice.chains"
built = "build/sbase2/prf_slice/views/prf_slice.chains"

# A drop-in for the 850 MHz grade: the ports, pin shapes, pin order and outline of release
# 1.2's slice; placement, clock tree and routing are the base's own
[frozen]
start = "build/prf_slice/final/prf_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's second slice base replaces release 1.2's slice in the same floorplan"

# Targets of the base against release 2.1's grade slice (23.74 mW at the workload, leakage
# 2.167 uW, setup at SS 128.4 ps func, 64.8 ps capture): power at most 23.0 mW, leakage
# not above release 2.1's, setup at SS at least 40 ps and hold at FF and SS at least 0 in
# every mode
[[goal]]
figure = "power_mw"
max = 23.0

[[goal]]
figure = "leakage_power_mw"
max = 0.0021669

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.040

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
