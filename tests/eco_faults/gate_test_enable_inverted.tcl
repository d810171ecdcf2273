# expect: metal_eco: clock gate * has its test enable off test_mode
# A spare clock gate whose test enable is test_mode inverted by a spare
# inverter
source [file join [file dirname [info script]] lookup.tcl.inc]

set gate [spare_near sg13g2_slgcp_1 {u_registers.status_state\[0\]$_DFFE_PP0P_}]
set inverter [spare_near sg13g2_inv_1 $gate]
set flop [spare_near sg13g2_sdfrbpq_1 $gate]
use_gate $inverter eco_fault_test_mode_n [list A [port_net test_mode $inverter]]
new_net eco_fault_gated_clock
connect_pin $gate/SCE eco_fault_test_mode_n
connect_pin $gate/CLK [clock_net clk $gate]
connect_pin $gate/GCLK eco_fault_gated_clock
connect_pin $flop/CLK eco_fault_gated_clock
