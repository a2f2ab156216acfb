include = "signoff/srs_slice.limits.toml"
design = "designs/srs_slice.json"

# The layout judged: eco, from flow/scripts/slice_eco.tcl and slice_eco_timing.tcl on the stock flow's base
# layout (make slice-eco), or base (signoff run ... -D layout=base).
[vars]
layout = "eco"

[files]
synth = "build/flow_slice/results/asap7/srs_slice/base/1_2_yosys.v"
odb = "build/flow_slice/results/asap7/srs_slice/$layout/6_final.odb"
gds = "build/flow_slice/results/asap7/srs_slice/$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srs_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/srs_slice.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/srs_slice.sdc"]

# PORT BUDGETS
# Derived from the top floorplan in doc/floorplan_slice.rst: interface ports get 40% of the period
# outside the slice, scan ports 30%.
[[timing.port]]
name = "*"
modes = ["func", "scan_capture"]
input_ns = [0.02, 0.3051]
output_ns = [-0.01, 0.3051]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.02, 3.0]
output_ns = [-0.01, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_core_n", "fft_*", "adj_*", "coef_*", "cfg_*", "tap_*", "cor_*", "sts_*"]
modes = ["func", "scan_capture"]
input_ns = [0.02, 0.4068]
output_ns = [-0.01, 0.4068]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_core_n", "fft_*", "adj_*", "coef_*", "cfg_*", "tap_*", "cor_*", "sts_*"]
modes = ["scan_shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MEMORIES
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The slice is tested where it stands, by the top's bench, which also holds the matrix store.
[[macro]]
name = "fakeram7_256x256"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by placement"

[power]
mode = "func"
workload = "test=full_load"
