# Floorplan and grid settings

# Outline, sized from the netlist with its scan flops up to RTL freeze and
# fixed since: the core of the frozen RTL's first synthesis at 52% and 1.5:1
set core_utilization 52
set outline_aspect 1.5
set frozen_core_size {2177.28 1451.52}
set core_margin 20
# The die is 1.5:1 too: west and east margins take up the difference
set die_aspect 1.5
set site_name CoreSite

# Macro strips, listed north to south
set west_strip {vin_fifo win_bank0 win_bank2 win_bank4 win_bank6 cur_bank0}
set east_strip {win_bank1 win_bank3 win_bank5 win_bank7 cur_bank1 vout_fifo}
set pass_column 60
set pin_channel 80
set back_gap 10
set macro_halo 10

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
