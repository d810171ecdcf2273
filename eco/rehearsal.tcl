# Rehearsal of a metal-only change on the release layout. Four cells, each
# near a different cluster and on nets below Metal5, are taken over by the
# nearest free spare of their master. The function does not change, so the
# netlist still equals the synthesized one.

# Logic gate in the centre column
swap_cell _35527_

# Inverter in the east pass-through column
swap_cell rebuffer15553

# Multiplexer
swap_cell _55178_

# Register in scan chain, which then runs through the spare's scan input
# and output
swap_cell {u_interpolator.horizontal_bottom\[3\]\[10\]$_DFF_P_}
