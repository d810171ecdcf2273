# Faults that the bench must catch

# Needless SRAM accesses that leave every result unchanged
[[fault]]
patch = "tests/faults/window_read_both_halves.patch"
fails = "bench:run/test=quarter"

[[fault]]
patch = "tests/faults/vin_read_every_command.patch"
fails = "bench:run/test=workload"

# Clock gates of the threshold and the status holding register
[[fault]]
patch = "tests/faults/threshold_gate_closed.patch"
fails = "bench:run/test=special_thr,seed=5"

[[fault]]
patch = "tests/faults/status_gate_closed.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/threshold_gate_open.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/status_gate_open.patch"
fails = "bench:run/test=workload"
