# SRS channel estimator, top level (L-shaped outline, eight hardened slices)
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0                  # 3% at 1.25 x full load is 2.4% at full load: 2.0% top grid and bumps, 0.4% slice

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "scan_capture"]
period_ns = 1.0172                 # 983.04 MHz, eight times 122.88 Msps
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func", "scan_capture"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["fft_*"]                   # sample streams from the adjacent uplink FFT
modes = ["func", "scan_shift", "scan_capture"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["tap_*"]                   # AXI4-Stream to the beamforming-weight block; tap_tready is held to the same budget
modes = ["func", "scan_shift", "scan_capture"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite slave on clk_fabric
modes = ["func", "scan_shift", "scan_capture"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]                  # chains, scan enable and test mode, against the clock of each mode
modes = ["func", "scan_shift", "scan_capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "fit_latency_margin_cycles"   # (512 / lanes) (N + 64) + 2,000 cycles, less the worst occasion's latency
value = "512 / bench_fit_lanes * (bench_fit_comb_positions + 64) + 2000 - bench_fit_latency_cycles"
min = 0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # bounding box of the L at RTL freeze, 552.96 x 720.90 um
max = 398630
