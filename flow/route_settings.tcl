# Routing settings

# Setup and hold margins at global route, for the wires to come
set route_setup_margin 0.05
set route_hold_margin 0.03

# Setup slack that the repair on extracted wires aims for. Its goal is
# +0.16 ns on this stage's extraction (+0.20 ns at sign-off, less the 40 ps
# by which the router's timing read under sign-off's on release 1.5), but the
# repair extracts at nominal capacitance, without the slow corner's scale,
# and there read 0.09 to 0.14 ns more slack on the same routed database.
set route_extracted_setup_margin 0.30

# Capacitance margin at global route, as at placement: a detailed route can
# come out longer than its global route, and a macro output pin has a hard
# limit of 64 fF at the slow corner
set route_cap_margin 20

# Extraction by sign-off's rules, with its capacitance 12% over nominal at
# the slow corner and 12% under at the fast one. The router's hook adjusts
# the slow one to its own extractor.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set extraction_scales {slow 1.12 fast 0.88}
flow_hook extraction

# The pass-through bus crosses the block at every load, so its wires, from
# the input pins through both register columns and their repeaters to the
# output pins, get twice the layers' spacing to cut coupling capacitance
set spaced_registers {u_pass_through.stage_data* u_pass_through.pt_out_data*}
set spaced_nets_spacing *2

set diode_cell sg13g2_antennanp
set antenna_margin 10

# Fillers without decap, which breaks Metal1 spacing (M1.b) in the kit's deck
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
