# Registers that the 1.4 RTL adds, as synthesis names them
u_registers.singular_either$_DFFE_PP0P_
u_registers.config_hold[16]$_DFFE_PP_
u_registers.cfg_singular_either$_DFFE_PP0P_
# Registers whose next state the 1.4 RTL changes: read data of REVISION and CONTROL
u_ring_node.held_byte[0]$_DFFE_PP0P_
u_ring_node.held_byte[2]$_DFFE_PP0P_
u_ring_node.ring_out_data[0]$_DFF_PP0_
# and the result of a block with SINGULAR_EITHER set
u_sequencer.final_singular$_DFF_P_
u_sequencer.final_offset_x[0]$_DFF_P_
u_sequencer.final_offset_x[1]$_DFF_P_
u_sequencer.final_offset_x[2]$_DFF_P_
u_sequencer.final_offset_x[3]$_DFF_P_
u_sequencer.final_offset_x[4]$_DFF_P_
u_sequencer.final_offset_y[0]$_DFF_P_
u_sequencer.final_offset_y[1]$_DFF_P_
u_sequencer.final_offset_y[2]$_DFF_P_
u_sequencer.final_offset_y[3]$_DFF_P_
u_sequencer.final_offset_y[4]$_DFF_P_
