# Motion vector refiner, lean memory configuration: the specification's limits.
# The same block, function, clocks, modes and port budgets as the full
# configuration, with smaller memories; its outline bound comes with its
# implementation.

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 instances, as the full configuration; ceiling at twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times full-load power; static drop scales with current,
# so the full-load workload that sign-off measures must stay within 1.6%
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, functional mode: the core at 150 MHz, as the full configuration
# from its 150 MHz grade on
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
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
