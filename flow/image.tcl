# Pictures of a layout from its DEF: cells, placement density and wire demand

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(IMAGE_DEF)
set die [ord::get_die_area]
set stem [file rootname $::env(IMAGE_FILE)]

# Cells, macros and pins, with the grid's supply nets left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $die -resolution 1.0 $::env(IMAGE_FILE)

# Heat maps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $die -resolution 1.0 ${stem}_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $die -resolution 1.0 ${stem}_rudy.png
