# expect: metal_eco: clock gate * has its test enable off test_mode
# A spare clock gate whose test enable is test_mode inverted by a spare inverter
source [file join [file dirname [info script]] lookup.tcl.inc]

use_gate spare_c08_4 eco_fault_test_mode_n [list A [port_net test_mode spare_c08_4]]
new_net eco_fault_gated_clock
connect_pin spare_c08_2/SCE eco_fault_test_mode_n
connect_pin spare_c08_2/CLK [clock_net clk spare_c08_2]
connect_pin spare_c08_2/GCLK eco_fault_gated_clock
connect_pin spare_c08_1/CLK eco_fault_gated_clock
