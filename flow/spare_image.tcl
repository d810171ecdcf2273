# Picture of a layout with its spare cell clusters marked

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
set die [ord::get_die_area]
set stem [file rootname $::env(IMAGE_FILE)]

# Used spares of a change, from the spare report's markers: each used cell
# by name, and a wide frame on every cluster that has one
set used_cells {}
set used_frames {}
if {[info exists ::env(IMAGE_USED)]} {
  set used [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Used spares" $::env(IMAGE_USED)]
  foreach group [$used getMarkerCategories] {
    set kind [$group getName]
    if {[regexp {^used spare (.+)$} $kind -> name]} {
      lappend used_cells $name
    } elseif {[regexp {^spare cluster (c\d\d), (\d+) used$} $kind -> cluster count]} {
      set box [[lindex [$group getMarkers] 0] getBBox]
      lappend used_frames $kind "$cluster: $count used" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
    }
  }
}

# Spare cells in one colour, their ties in another and used spares in a third
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_c(\d\d)_} $name -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  lappend xs($cluster) [$box xMin] [$box xMax]
  lappend ys($cluster) [$box yMin] [$box yMax]
  if {[string match spare_c*_tie_* $name]} {
    gui::highlight_inst $name 1
  } else {
    if {$name ni $used_cells} {
      gui::highlight_inst $name 0
    }
    incr cells
  }
}
foreach name $used_cells {
  gui::highlight_inst $name 3
}

# A frame and a label per cluster, and the used clusters' wide frames. The
# frames are read back as one marker report, because rulers would draw ticks
# and lengths on every edge and the viewer draws one category at a time.
proc frame {report kind x0 y0 x1 y1} {
  puts $report "violation type: $kind"
  puts $report "\tsrcs: "
  puts $report [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer Metal1" $x0 $y0 $x1 $y1]
}

set margin [ord::microns_to_dbu 4]
set clusters [lsort [array names xs]]
if {[llength $clusters] > 0} {
  set report [open ${stem}_clusters.tr w]
  foreach cluster $clusters {
    set x0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs($cluster)] - $margin}]]
    set y0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys($cluster)] - $margin}]]
    set x1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs($cluster)] + $margin}]]
    set y1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys($cluster)] + $margin}]]
    frame $report "spare cluster c$cluster" $x0 $y0 $x1 $y1
    add_label -position [list $x0 $y1] -anchor "bottom left" -color white -size 14 c$cluster
  }
  foreach {kind label x0 y0 x1 y1} $used_frames {
    frame $report $kind $x0 $y0 $x1 $y1
    add_label -position [list [expr {$x1 + 2}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
        -color magenta -size 15 $label
  }
  if {[llength $used_cells] > 0} {
    add_label -position [list [expr {[lindex $die 2] - 100}] [expr {[lindex $die 1] + 4}]] -anchor "bottom right" \
        -color magenta -size 15 "magenta: [llength $used_cells] spares in use"
  }
  close $report
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Spare clusters" ${stem}_clusters.tr]
  gui::select_marker_category $category
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $die -resolution 1.0 $::env(IMAGE_FILE)
set summary "spare_image: [llength $clusters] clusters, $cells spare cells"
if {[info exists ::env(IMAGE_USED)]} {
  append summary ", [llength $used_cells] used"
}
puts $summary
