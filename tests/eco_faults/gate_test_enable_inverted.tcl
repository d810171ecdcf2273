# expect: metal_eco: clock gate spare_c08_2 has its test enable off test_mode
# A spare clock gate whose test enable is test_mode inverted by a spare inverter
use_gate spare_c08_4 eco_fault_test_mode_n {A net2073}
new_net eco_fault_gated_clock
connect_pin spare_c08_2/SCE eco_fault_test_mode_n
connect_pin spare_c08_2/CLK clknet_leaf_1__00861_
connect_pin spare_c08_2/GCLK eco_fault_gated_clock
connect_pin spare_c08_1/CLK eco_fault_gated_clock
