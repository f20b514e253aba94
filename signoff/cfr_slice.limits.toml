# Antenna slice: the hardened partition, placed eight times in cfr_top.
# Port budgets and crossings belong to the slice's own configuration.
kind = "block"
kit = "asap7"

# Planned size 29,000 cells; the bar is twice that, because synthesis settings alone move the count by half.
cells = 58000

[limits]
# The 2.5% static drop per rail is shared between the levels: 0.5% inside the slice, 2.0% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR analysis (estimates).
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Eight antennas at one sample per ten cycles.
[[goal]]
figure = "bench_samples_per_kcycle"
min = 800

# Outline fixed at RTL freeze: 145.152 x 144.720 um, the rectangle that gives 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 21006.5
