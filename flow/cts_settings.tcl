# Port buffers, clock tree and repair settings

set port_buffer sg13g2_buf_4

# The kit's Liberty limits every net to a fanout of 8, clock nets included
set cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer sg13g2_buf_8
# A leaf buffer drives at most a cluster; at full load a buf_8 leaf took
# 9.8 uW against 5.4 uW for a buf_4
set leaf_clock_buffer sg13g2_buf_4
# Leaves of up to six clock pins take a buf_2, as the builder already gives
# some of them. On a 1.6 trial this cut full-load power by 0.28 mW.
set small_leaf_loads 6
set small_leaf_buffer sg13g2_buf_2
# Span of the pins, um, up to which a leaf that drives registers keeps a
# buf_2 once routed. On the routed 1.6 trial, at the typical corner on
# sign-off's parasitics, the register clock pins behind such leaves stayed
# under 115 ps up to a span of 255 um and reached 167 ps at 375 um, against
# a limit of 150 ps; 300 um is about 135 ps on that trend.
set small_leaf_span 300
set max_skew 0.12

# The ungated registers' branch starts at one buffer
set free_buffer_cell sg13g2_buf_8

# Delay behind the gates, with the longest delay of each cell at the slow
# corner. A branch may stay early by less than the last one.
set delay_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.48 sg13g2_dlygate4sd1_1 0.34 sg13g2_buf_1 0.10}
set delay_rounds 8
set delay_driver sg13g2_buf_2
set delay_driver_delay 0.12

# SRAM clocks lead the registers' mean arrival by this much at the slow corner
set macro_clock_lead 1.2
# The repairs and the spares move the gates and the registers' mean after the
# tree, so it aims this much further. In the smaller 1.6 outline a gate's lead
# fell by up to 0.07 ns after this step, twice under 1.2 ns with 0.05.
set macro_clock_margin 0.10
# Drives each SRAM clock pin behind its gate
set macro_clock_buffer sg13g2_buf_4

# Repair at both corners
set setup_margin 0.1
set hold_margin 0.03

# Gates kept out of the balancing, each with the time by which its latest
# register leads the others' mean arrival at the slow corner. The input
# column leads and the output column lags, which cuts the hold delay that
# their pins need, since both have a minimum delay of 0 from the mean. Every
# register on a port path must stay inside the window round the mean
# (sign-off allows 0.5 ns of port skew with macros).
set early_gate_leads {u_pass_through.stage_gate.* 0.20 u_pass_through.output_gate.* -0.15}
set early_gate_window 0.45

# The input column's gate takes its enable from pt_in_valid, 4.1 ns after the
# mean arrival, and sits near the root so that its registers can lead. Delay
# in front of the gate instead of behind it gives the enable that time.
set early_gate_clock_delays {u_pass_through.stage_gate.* 0.34}
