# Picture of the ECO's region: cell outlines, with the new cells highlighted

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Box around the new cells, with a margin
set xs {}
set ys {}
set prefix $::env(ECO_PREFIX)
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    gui::highlight_inst [$inst getName] 0
  }
}
if {[llength $xs] == 0} {
  error "eco_image: no cell named ${prefix}_*"
}
set margin [ord::microns_to_dbu 15]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.12 $::env(IMAGE_FILE)
puts "eco_image: area [join $area { }] um"
