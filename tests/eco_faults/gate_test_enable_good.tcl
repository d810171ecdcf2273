# expect: metal_eco: clock gate spare_c08_2 has its test enable on test_mode
# The same gate with its test enable on test_mode passes that check; the
# stage then stops on the new net that drives nothing
new_net eco_fault_gated_clock
connect_pin spare_c08_2/SCE net2073
connect_pin spare_c08_2/CLK clknet_leaf_1__00861_
connect_pin spare_c08_2/GCLK eco_fault_gated_clock
use_gate spare_c08_4 eco_fault_unloaded {A net2073}
