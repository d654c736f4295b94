# pd_analyzer_130sq: the 130 MHz product with spare cells in a square outline, limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 instances; this is the ceiling
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Converter, west edge: the clock arrives with the data
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.8, 4.5]
against = "pin"

# Drive timer, south edge
[[timing.port]]
name = ["drv_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Host DMA, east edge, farther away
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
load_ff = 30.0

# Register ring, east edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 17.5]
output_ns = [0.0, 17.5]

# Scan shift: tester timing against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["clk_core", "clk_adc", "ring_clk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput, from the sustained workload at the SDC clocks
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_cycles_per_pulse"
max = 4.0

# Square outline at a starting utilisation of about 62%, cells with scan
# twins, macros and spare cells counted
[[goal]]
figure = "die_area_um2"
max = 3000000

# Workload power at the typical corner: release 1.1's 55.13 mW scaled by the
# clock, 8.696 / 7.692, since the workload's data per second is the same
[[goal]]
figure = "power_mw"
max = 62.3
