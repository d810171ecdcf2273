# Routing settings

# Setup and hold margins at global route, for the wires to come
set route_setup_margin 0.05
set route_hold_margin 0.05

set diode_cell sg13g2_antennanp
set antenna_margin 10

# Fillers without decap, which breaks Metal1 spacing (M1.b) in the kit's deck
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
