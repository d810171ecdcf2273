# expect: metal_eco: * has 2 drivers and * loads
# A spare inverter's output on the net of the test_mode input port, which
# the port already drives
source [file join [file dirname [info script]] lookup.tcl.inc]

set inverter [spare_near sg13g2_inv_1 [cell_at_port test_mode]]
connect_pin $inverter/Y [net_at_port test_mode]
