# Setup, hold and limits on extracted wires, rerouting after each round;
# the stage sets route_extracted_setup_margin, route_hold_margin and extraction
repair_routed_timing -setup_margin $route_extracted_setup_margin -hold_margin $route_hold_margin \
  -extract_args $extraction
