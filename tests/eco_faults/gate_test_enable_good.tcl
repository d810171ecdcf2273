# expect: metal_eco: clock gate spare_c08_2 has its test enable on test_mode
# The gate passes the test-enable check with its test enable on test_mode.
# The stage then stops on the inverter's new net, which has no load.
source [file join [file dirname [info script]] lookup.tcl.inc]

new_net eco_fault_gated_clock
connect_pin spare_c08_2/SCE [port_net test_mode spare_c08_2]
connect_pin spare_c08_2/CLK [clock_net clk spare_c08_2]
connect_pin spare_c08_2/GCLK eco_fault_gated_clock
use_gate spare_c08_4 eco_fault_unloaded [list A [port_net test_mode spare_c08_4]]
