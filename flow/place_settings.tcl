# Placement settings

set gpl_mode -timing_driven
# The 1.6 core leaves the logic about 1.1 mm2 of rows. At 0.60 the placer
# spread it over every band, and at 0.75 the routed wire was 10% shorter;
# 0.80 crowded the centre column (72%) and fast-corner hold (+0.011 ns).
set place_density 0.75
set place_seed 1
set signal_layers Metal2-Metal5

# The kit's gates without a scan input, and cells kept for other uses
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# Global-route capacity held back per layer, for the congestion estimate
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repair
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
