# Metal-only change settings

# The global route of the change keeps off Metal5, which carries the
# pass-through bus and the long nets over the macros. The detailed router
# still moves neighbouring wires there, so Metal5 is not held.
set eco_held_layers {Metal5}

# Liberty's fanout limit, which the change must keep without buffers
set eco_max_fanout 8

# A used spare flop keeps its instance name, so that the cells of the base
# layers keep theirs too; register_map.txt names the register it became.
# "register" gives the flop the synthesized register's name instead.
set eco_flop_names spare
