# Modes, ports, crossings and the power goal of both configurations

patience = 3


[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

# Port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Consumer of refined vectors, same budget as the other readies
[[timing.port]]
name = "vout_ready"
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan ports in the functional mode: a quarter of the core period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.66]
output_ns = [0.0, 1.66]

# Shift mode: functional ports keep their functional budgets, scan ports get a quarter of 40 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]

# Scan chains are stitched during layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the resets directly"

# Configuration and status handshakes between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request", "u_registers.config_acknowledge", "u_registers.status_request", "u_registers.status_acknowledge"]
modes = ["func", "shift"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
to = ["u_registers.cfg_threshold"]
modes = ["func", "shift"]
reason = "the holding register loads only while no request is open and the ring side has settled after a reset, so it is still from the request's rise to the capture; the core captures it on the synchronized request's rising edge, and only once settled after a core reset"

# CONTROL.SINGULAR_EITHER rides in bit 16 of the configuration holding
# register, beside the threshold
[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
to = ["u_registers.cfg_singular_either"]
modes = ["func", "shift"]
reason = "bit 16 of the holding register is loaded with the threshold bits and is still from the request's rise to the capture, through a ring reset too; the core captures it on the synchronized request's rising edge, with the threshold"

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_hold"]
to = ["u_registers.vectors", "u_registers.singular"]
modes = ["func", "shift"]
reason = "the holding register loads only while no request is open and not for 32 core cycles after a core reset, so it is still from the request's rise to the capture; the ring side captures it on the synchronized request's rising edge, and only once settled after a ring reset"

# Full-load power: release 1.2's 36.2 mW scaled from 135 to 150 MHz, so that
# the energy per vector does not rise
[[goal]]
figure = "power_mw"
max = 40.2
