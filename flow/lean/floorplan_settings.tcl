# Floorplan and grid settings of the lean configuration

# Outline: a 1.5:1 die under this bound, built as in the full configuration
set die_area_bound 2570000.0
set die_aspect 1.5
set die_margin_rows 6
set die_margin_x 20.0
set core_utilization 52

# Utilization of cells and macros over the core that the floorplan check
# accepts
set utilization_band {44 49}
set routed_utilization_band {46 52}
set site_name CoreSite

# Macro rows, north to south, each a west and an east macro. Rows 0, 2 and 4
# face north, rows 1, 3 and 5 south, so the window banks of one row group
# pair up west (word 0) and east (word 1), and four bands of logic lie along
# the pin edges. The shares divide the height that the rows leave among the
# bands, north to south.
set arrangement rows
set macro_rows {
  {cur_bank0 cur_bank1}
  {win_bank0 win_bank1}
  {win_bank2 win_bank3}
  {win_bank4 win_bank5}
  {win_bank6 win_bank7}
  {vin_fifo vout_fifo}
}
# The middle bands face two rows of banks each and carry the window reads
set band_shares {0.7 1.3 1.3 0.7}
# Outer macro edges stand a pass-through column and a keep-out in from the
# core's edge. A pair listed in pair_insets stands at its own west and east
# insets instead, and the bus leaves the heights of the pairs in
# bus_free_pairs. The 55 um columns hold the bus flops near their pins with
# room for the wires that pass the rows there.
set pass_column 55
set macro_inset 65
set pair_insets {0 {80 80}}
set bus_free_pairs {1}
# Cells at most 30% dense within 60 um of each centre gap's mouths, 40 um
# into the bands, and none in the gaps
set mouth_density 30
set mouth_extent {60 40}
set gap_blockage hard
set back_gap 10
set macro_halo 10
set centre_pin_stretch 200

# Signal pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_width 10.0
set strap_pitch 60.0
set strap_via_columns 4
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0
set supply_pins_north {VDD VSS VDD VSS VDD}
set supply_pins_south {VSS VDD VSS VDD VSS}
set supply_pin_width 24.0
