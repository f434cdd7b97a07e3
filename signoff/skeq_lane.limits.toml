# skeq_lane: one skew-correcting lane, hardened and placed eight times
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 15,900 cells of one second-order lane

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = "clk_ra"
modes = ["rate_a"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rb"
modes = ["rate_b"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["rate_b"]
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Outline of the second-order lane as released, at 62% utilization or above
[[goal]]
figure = "die_area_um2"
max = 3660
