# expect: metal_eco: new net eco_fault_unloaded has 1 drivers and 0 loads
# A spare inverter driving a net made by new_net that nothing loads
source [file join [file dirname [info script]] lookup.tcl.inc]

set inverter [spare_near sg13g2_inv_1 {u_registers.status_state\[0\]$_DFFE_PP0P_}]
new_net eco_fault_unloaded
connect_pin $inverter/Y eco_fault_unloaded
