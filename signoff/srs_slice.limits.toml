# SRS channel estimator slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 56000                      # twice the slice estimate of 28,000 cells

[limits]
ir_drop_pct = 0.4                  # the slice share of 2.4% at full load (3% at 1.25 x full load)

[routing]
top_layer = "M6"                   # M7 belongs to the top
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "scan_capture"]
period_ns = 1.0172                 # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 129.60 x 229.50 um at RTL freeze, 53% utilization
max = 29744
