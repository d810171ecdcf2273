# Registers whose next state the 1.1 patch changes, as the layout names them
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
