# Motion vector refiner: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 instances; ceiling at twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times full-load power; static drop scales with current,
# so the full-load workload that sign-off measures must stay within 1.6%
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.1]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.1]

# Ready outputs (win_ready, cur_ready, vin_ready)
[[timing.port]]
name = "*_ready"
modes = ["func"]
output_ns = [0.0, 3.0]

# Reference windows and current blocks
[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 3.0]

# Vectors in, from the adjacent estimator
[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 2.6]

# Refined vectors out
[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# Pass-through bus, controller across the die
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]

# Register ring, 40% of its period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 40.0]

# Throughput: one refined vector per 32 cycles, from the workload run
[[goal]]
figure = "bench_cycles_per_vector"
max = 32.0

# Outline fixed at RTL freeze: the 1.5:1 die around the frozen core
# (2,177.28 x 1,451.52 um, 52% utilization), with west and east margins that
# make the die 2,245.32 x 1,496.88 um
[[goal]]
figure = "die_area_um2"
max = 3361000.0
