# skeq: skew equalizer top with eight hardened lanes
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0      # each active capture SRAM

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
name = "pclk"
modes = ["rate_a", "rate_b"]
period_ns = 10.0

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

# ADC input bus
[[timing.port]]
name = ["adc_data", "adc_valid"]
modes = ["rate_a"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["adc_data", "adc_valid"]
modes = ["rate_b"]
input_ns = [0.0, 0.600]

# Output bus
[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["rate_a"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["rate_b"]
output_ns = [0.0, 0.533]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port: scan and test ports, and all ports in shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the workload
[[goal]]
figure = "bench_min_samples_per_cycle"
min = 64

[[goal]]
figure = "bench_max_update_interval_cycles"
max = 4352

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# Outline as released: eight second-order lanes, 10 um channels, the spine
[[goal]]
figure = "die_area_um2"
max = 55040
