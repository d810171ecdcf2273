# Floorplan and grid settings

# Outline. Releases 1.0 to 1.5 sized the core from the netlist at 52% and
# 1.5:1 and froze it at RTL freeze (2,177.28 x 1,451.52 um). Release 1.6 is
# laid out in the chip's slot for the 144 Hz variant: a 1.5:1 die of at most
# 2,856,000 um2, 85% of the 1.5 die. The die is the tallest whole number of
# rows plus the north and south margins that the bound allows, 1.5 times as
# wide; the core takes all of it but the margins.
set die_area_bound 2856000.0
set die_aspect 1.5
# North and south margins in rows, for the supply pins on TopMetal2; west
# and east margins of at least this many um, whole sites on the west
set die_margin_rows 6
set die_margin_x 20.0
# The netlist's utilization at 52% is still reported, for comparison
set core_utilization 52

# Utilization of cells and macros over the core that the floorplan check
# accepts. The 1.5 netlist with its scan flops fills 60.6% of this core at
# the floorplan, and the 1.6 trials read 62.7 to 62.9% placed and 64.8 to
# 65.1% routed. Placed over 64%, repair has grown the cells by 18% or more;
# routed over 67%, the tree, hold cells and spares have added 15% more.
set utilization_band {61 64}
set routed_utilization_band {63 67}
set site_name CoreSite

# Macro strips, listed north to south
set arrangement strips
set west_strip {vin_fifo win_bank0 win_bank2 win_bank4 win_bank6 cur_bank0}
set east_strip {win_bank1 win_bank3 win_bank5 win_bank7 cur_bank1 vout_fifo}
set pass_column 40
set pin_channel 80
set back_gap 10
set macro_halo 10
# The strips' middle stands this far north of the core's, in whole rows
set strip_shift_north 49.14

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
