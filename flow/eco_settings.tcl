# ECO settings

# Fillers removed on each side of a new cell's target, beyond its width
set eco_filler_clearance 3.0
