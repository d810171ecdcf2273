# Port buffers, clock tree and repair settings

set port_buffer sg13g2_buf_4

# The kit's Liberty limits every net to a fanout of 8, clock nets included
set cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set max_skew 0.12

# Macro clock gates move up the tree by this much at the slow corner
set macro_clock_lead 1.3

# Repair at both corners
set setup_margin 0.1
set hold_margin 0.05
