# Power grid and supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set strap_offset [expr {$strap_pitch / 4.0}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset

# Narrow via stacks from the rails, so that the straps leave Metal2 to Metal5
# to the signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $strap_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4: Metal5 stripes cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -offset [expr {$macro_stripe_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply pins on TopMetal2 at the north and south edges, each over the end of
# a TopMetal1 strap of its net, which runs out to the die edge.
proc supply_pin {net_name edge target_x} {
  global die_uy core_ly core_uy supply_pin_width
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set strap_layer [$tech findLayer TopMetal1]
  set pin_layer [$tech findLayer TopMetal2]
  set via [$tech findVia TopVia2EWNS]
  set net [$block findNet $net_name]

  set edge_y [expr {$edge eq "north" ? [um $die_uy] : 0}]
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      if {[$box yMax] != $edge_y && [$box yMin] != $edge_y} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {abs($centre - [um $target_x])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  if {$best eq ""} {
    error "pdn: no TopMetal1 strap of $net_name reaches the $edge edge"
  }
  set strap [lindex $best 1]

  # Pin patch between the die edge and the core, clear of the TopMetal2 straps
  set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set half [expr {[um $supply_pin_width] / 2}]
  set clearance [um 6]
  if {$edge eq "north"} {
    set y_low [expr {[um $core_uy] + $clearance}]
    set y_high $edge_y
  } else {
    set y_low 0
    set y_high [expr {[um $core_ly] - $clearance}]
  }
  set x_low [expr {$centre - $half}]
  set x_high [expr {$centre + $half}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $pin_layer $x_low $y_low $x_high $y_high STRIPE

  # TopVia2 array over the strap's width
  set pitch [um 1.96]
  set inset [um 1.0]
  for {set x [expr {[$strap xMin] + $inset}]} {$x <= [$strap xMax] - $inset} {incr x $pitch} {
    for {set y [expr {$y_low + $inset}]} {$y <= $y_high - $inset} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
}

foreach edge {north south} nets [list $supply_pins_north $supply_pins_south] {
  set count [llength $nets]
  set index 1
  foreach net_name $nets {
    supply_pin $net_name $edge [expr {$core_lx + $core_width * $index / ($count + 1.0)}]
    incr index
  }
}
