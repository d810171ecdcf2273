# expect: metal_eco: changed net * has 0 drivers and * loads
# The driver of a register's data input moves to a new net that a spare
# inverter loads, and leaves the data input with no driver
source [file join [file dirname [info script]] lookup.tcl.inc]

set register {u_registers.status_state\[0\]$_DFFE_PP0P_}
set driver [driver_pin [pin_net $register/D]]
set inverter [spare_near sg13g2_inv_1 $register]
new_net eco_fault_moved_output
connect_pin $driver eco_fault_moved_output
connect_pin $inverter/A eco_fault_moved_output
