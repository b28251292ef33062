# The slice partition of the 1.0 GHz speed grade: release 1.2's function at 1.0 GHz, in the
# 850 MHz grade's outline and pins
include = "signoff/prf_slice_1ghz.limits.toml"
design = "designs/prf_slice_1ghz.json"

[files]
synth = "build/1ghz/synth/prf_slice/prf_slice.v"
def = "build/1ghz/prf_slice/final/prf_slice.def"
gds = "build/1ghz/prf_slice/final/prf_slice.gds"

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

# Chain definition handed off with the grade's slice, written by the flow (flow/chains.tcl)
[[rebuilt]]
committed = "handoff/1ghz/prf_slice.chains"
built = "build/1ghz/prf_slice/views/prf_slice.chains"

# A drop-in for the 850 MHz grade: the ports, pin shapes, pin order and outline of release
# 1.2's slice; placement, clock tree and routing are the grade's own
[frozen]
start = "build/prf_slice/final/prf_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.2's slice in the same floorplan"
