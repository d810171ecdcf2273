# Floorplan: outline, macro strips, keep-outs, pins and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source [settings_file floorplan]
source [settings_file scan]

read_verilog $::env(NETLIST)
link_design mvr
set block [ord::get_db_block]

# Area of the netlist, with every flop counted as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
puts [format "outline at %.0f%% from the netlist: core %.0f um2" $core_utilization $core_area]

# Outline from the die's area bound
set margin_y [expr {$die_margin_rows * $row_height}]
set die_height_max [expr {sqrt($die_area_bound / $die_aspect)}]
set core_rows [expr {int(floor(($die_height_max - 2 * $margin_y) / $row_height + 1e-9))}]
set core_height [expr {$core_rows * $row_height}]
set die_uy [expr {$core_height + 2 * $margin_y}]
set die_ux [expr {floor($die_uy * $die_aspect / 0.005 + 1e-6) * 0.005}]
set margin_x [expr {ceil($die_margin_x / $site_width - 1e-6) * $site_width}]
set core_width [expr {floor(($die_ux - $margin_x - $die_margin_x) / $site_width + 1e-6) * $site_width}]
if {$die_ux * $die_uy > $die_area_bound} {
  error [format "floorplan: die %.2f x %.2f um is over the bound of %.0f um2" $die_ux $die_uy $die_area_bound]
}
if {$die_ux - $margin_x - $core_width < $die_margin_x - 1e-6} {
  error [format "floorplan: east margin %.2f um" [expr {$die_ux - $margin_x - $core_width}]]
}
puts [format "outline from the bound: die %.2f x %.2f um, %.0f um2 of %.0f, %.4f:1; %.1f%% utilization" \
  $die_ux $die_uy [expr {$die_ux * $die_uy}] $die_area_bound [expr {$die_ux / $die_uy}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_ux $die_uy]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site [$site getName]

# Tracks on the cells' grid for the signal layers, the technology's above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc strip_macro {unit} {
  set insts [find_insts RM_IHPSG13_* *${unit}*]
  if {[llength $insts] != 1} {
    error "floorplan: [llength $insts] macros match $unit"
  }
  return [lindex $insts 0]
}

# Pairs of rows whose macros stand at their own insets from the core's west
# and east edges (pair_insets), and pairs whose heights the pass-through bus
# leaves free (bus_free_pairs)
foreach setting {pair_insets bus_free_pairs} {
  if {![info exists $setting]} {
    set $setting {}
  }
}
set bus_free_units {}
foreach pair $bus_free_pairs {
  lappend bus_free_units {*}[lindex $macro_rows [expr {2 * $pair}]] {*}[lindex $macro_rows [expr {2 * $pair + 1}]]
}

if {$arrangement eq "rows"} {
  # Rows of a west and an east macro, listed north to south. Even rows face
  # north (MX) and odd rows south (R0): each pair of rows stands back to
  # back, and the logic lies in bands along the pin edges, between the pairs
  # and at the north and south edges of the core.
  set west_strip [lmap row $macro_rows {lindex $row 0}]
  set east_strip [lmap row $macro_rows {lindex $row 1}]
  if {[llength $macro_rows] % 2 || [llength $band_shares] != [llength $macro_rows] / 2 + 1} {
    error "floorplan: [llength $macro_rows] macro rows and [llength $band_shares] bands"
  }

  set widest 0.0
  set row_heights {}
  foreach row $macro_rows {
    set height 0.0
    foreach unit $row {
      set master [[strip_macro $unit] getMaster]
      set widest [expr {max($widest, [dbu [$master getWidth]])}]
      set height [expr {max($height, [dbu [$master getHeight]])}]
    }
    lappend row_heights $height
  }
  set west_inner [expr {$core_lx + $macro_inset + $widest}]
  set east_inner [snap_down [expr {$core_ux - $macro_inset - $widest}] $core_lx $site_width]
  set channels {}

  set band_total [expr [join $band_shares +]]
  set free_height [expr {$core_uy - $core_ly - [expr [join $row_heights +]] \
    - [llength $macro_rows] / 2 * $back_gap}]
  set top $core_uy
  for {set index 0} {$index < [llength $macro_rows]} {incr index} {
    set row [lindex $macro_rows $index]
    set height [lindex $row_heights $index]
    if {$index % 2 == 0} {
      set band [lindex $band_shares [expr {$index / 2}]]
      set top [expr {$top - $free_height * $band / $band_total}]
      set orient MX
    } else {
      set orient R0
    }
    set row_y [snap_down [expr {$top - $height}] $core_ly $row_height]
    foreach unit $row side {west east} {
      set inst [strip_macro $unit]
      set master [$inst getMaster]
      set width [dbu [$master getWidth]]
      set row_west_inner $west_inner
      set row_east_inner $east_inner
      if {[dict exists $pair_insets [expr {$index / 2}]]} {
        lassign [dict get $pair_insets [expr {$index / 2}]] west_inset east_inset
        set row_west_inner [expr {$core_lx + $west_inset + $widest}]
        set row_east_inner [snap_down [expr {$core_ux - $east_inset - $widest}] $core_lx $site_width]
      }
      set x [expr {$side eq "west" ? [snap_down [expr {$row_west_inner - $width}] $core_lx $site_width] : $row_east_inner}]
      # Pin edges in line: a row facing north aligns its macros' tops
      set y $row_y
      if {$orient eq "MX"} {
        set y [snap_down [expr {$top - [dbu [$master getHeight]]}] $core_ly $row_height]
      }
      $inst setOrient $orient
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus FIRM
    }
    set top [expr {$index % 2 == 0 ? $row_y - $back_gap : $row_y}]
  }

  # The centre gap is the only way north or south past a pair of rows below
  # Metal5. A blockage over it at each pair's height keeps the placer out and
  # leaves its tracks to the wires between the bands. A soft one still takes
  # repair buffers, which gap_blockage hard keeps out as well.
  for {set index 0} {$index < [llength $macro_rows]} {incr index 2} {
    set upper [strip_macro [lindex $macro_rows $index 0]]
    set lower [strip_macro [lindex $macro_rows [expr {$index + 1}] 0]]
    set y_low [expr {[dbu [[$lower getBBox] yMin]] - $macro_halo}]
    set y_high [expr {[dbu [[$upper getBBox] yMax]] + $macro_halo}]
    set x_low [dbu [[$upper getBBox] xMax]]
    set x_high [dbu [[[strip_macro [lindex $macro_rows $index 1]] getBBox] xMin]]
    if {[info exists gap_blockage] && $gap_blockage eq "hard"} {
      create_blockage -region [list $x_low $y_low $x_high $y_high]
    } else {
      create_blockage -soft -region [list $x_low $y_low $x_high $y_high]
    }
    puts [format "centre gap: %.2f um wide, %.2f to %.2f um" [expr {$x_high - $x_low}] $y_low $y_high]

    # The bands' wires turn into the gap at its mouths. A density limit there
    # thins out the local wiring, which would otherwise take the tracks that
    # the turning wires need.
    if {[info exists mouth_density]} {
      lassign $mouth_extent reach depth
      foreach y_from [list $y_high [expr {$y_low - $depth}]] {
        set region [list [expr {$x_low - $reach}] $y_from [expr {$x_high + $reach}] [expr {$y_from + $depth}]]
        create_blockage -region $region -max_density $mouth_density
      }
    }
  }
} else {
  set strip_height 0.0
  foreach unit $west_strip {
    set master [[strip_macro $unit] getMaster]
    set strip_height [expr {$strip_height + [dbu [$master getHeight]]}]
  }
  set strip_height [expr {$strip_height + 3 * $pin_channel + 2 * $back_gap}]

  set widest 0.0
  foreach unit [concat $west_strip $east_strip] {
    set width [dbu [[[strip_macro $unit] getMaster] getWidth]]
    set widest [expr {max($widest, $width)}]
  }

  set west_inner [expr {$core_lx + $pass_column + $macro_halo + $widest}]
  set east_inner [snap_down [expr {$core_ux - $pass_column - $macro_halo - $widest}] $core_lx $site_width]
  set channels {}
  set strip_top [expr {($core_ly + $core_uy + $strip_height) / 2.0 + $strip_shift_north}]

  # Even places face south (R0), odd places north (MX): pairs face each other
  # across a channel and stand back to back across the gap.
  foreach side {west east} units [list $west_strip $east_strip] {
    set top $strip_top
    set index 0
    foreach unit $units {
      set inst [strip_macro $unit]
      set master [$inst getMaster]
      set width [dbu [$master getWidth]]
      set height [dbu [$master getHeight]]
      if {$side eq "west"} {
        set x [snap_down [expr {$west_inner - $width}] $core_lx $site_width]
      } else {
        set x $east_inner
      }
      set y [snap_down [expr {$top - $height}] $core_ly $row_height]
      set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
      $inst setOrient $orient
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus FIRM
      set gap [expr {$index % 2 == 0 ? $pin_channel : $back_gap}]
      set top [expr {$y - $gap}]
      if {$index % 2 == 0} {
        set upper $inst
      } else {
        lappend channels [list $side $upper $inst]
      }
      incr index
    }

    # Snapping to rows lowers the strip: set it again by whole rows
    set north [dbu [[[strip_macro [lindex $units 0]] getBBox] yMax]]
    set south [dbu [[[strip_macro [lindex $units end]] getBBox] yMin]]
    set shift [expr {round((($core_ly + $core_uy + 2 * $strip_shift_north) - ($north + $south)) / 2.0 / $row_height) * $row_height}]
    foreach unit $units {
      set inst [strip_macro $unit]
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [um $shift]}]
      $inst setPlacementStatus FIRM
    }
  }
}

foreach inst [find_insts RM_IHPSG13_* *] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [find_insts RM_IHPSG13_* *] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [dbu [$box xMin]] - $macro_halo)}] \
    [expr {max($core_ly, [dbu [$box yMin]] - $macro_halo)}] \
    [expr {min($core_ux, [dbu [$box xMax]] + $macro_halo)}] \
    [expr {min($core_uy, [dbu [$box yMax]] + $macro_halo)}]]
}

# Signal pins by edge, spread evenly over a stretch of it
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    set name "$bus\[$bit\]"
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    lappend names $name
  }
  return $names
}

proc place_pin_row {names edge stretches} {
  global die_ux die_uy pin_layer_vertical pin_layer_horizontal
  set length 0.0
  foreach stretch $stretches {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$length / [llength $names]}]
  set distance [expr {$step / 2.0}]
  foreach name $names {
    set offset $distance
    foreach stretch $stretches {
      lassign $stretch from to
      if {$offset <= $to - $from} {
        break
      }
      set offset [expr {$offset - ($to - $from)}]
    }
    set position [expr {$from + $offset}]
    switch $edge {
      north { set layer $pin_layer_vertical; set location [list $position $die_uy] }
      south { set layer $pin_layer_vertical; set location [list $position 0] }
      west { set layer $pin_layer_horizontal; set location [list 0 $position] }
      east { set layer $pin_layer_horizontal; set location [list $die_ux $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set distance [expr {$distance + $step}]
  }
}

set west_box [[strip_macro [lindex $west_strip 1]] getBBox]
set east_box [[strip_macro [lindex $east_strip 0]] getBBox]
set west_from [dbu [$west_box xMin]]
set west_to [dbu [$west_box xMax]]
set east_from [dbu [$east_box xMin]]
set east_to [dbu [$east_box xMax]]
set centre_from [expr {$west_to + $macro_halo}]
set centre_to [expr {$east_from - $macro_halo}]
# A narrow centre gap spreads its pins wider, over the macros' inner ends
if {[info exists centre_pin_stretch] && $centre_to - $centre_from < $centre_pin_stretch} {
  set centre_from [expr {($west_to + $east_from - $centre_pin_stretch) / 2.0}]
  set centre_to [expr {$centre_from + $centre_pin_stretch}]
  set west_to $centre_from
  set east_from $centre_to
}

place_pin_row [bits win_data 0 63] north [list [list $west_from $west_to]]
place_pin_row [ports vin_valid vin_ready vin_data* cur_valid cur_ready cur_data* win_valid win_ready] \
  north [list [list $centre_from $centre_to]]
place_pin_row [bits win_data 64 127] north [list [list $east_from $east_to]]

place_pin_row [ports ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
  test_mode scan_en scan_in* scan_out*] south [list [list $west_from $west_to]]
place_pin_row [ports clk rst_n] south [list [list $centre_from $centre_to]]
place_pin_row [ports vout_valid vout_ready vout_data*] south [list [list $east_from $east_to]]

# The bus keeps to heights where it crosses a macro in both strips, so that
# it runs straight over them on Metal5 and leaves the pin channels to the
# macros. It is spread over all of those heights in bit order, with bit n at
# the same height on both edges (doc/floorplan.rst gives the track count).
set shared {}
foreach west_unit $west_strip {
  if {$west_unit in $bus_free_units} {
    continue
  }
  set west_box [[strip_macro $west_unit] getBBox]
  foreach east_unit $east_strip {
    if {$east_unit in $bus_free_units} {
      continue
    }
    set east_box [[strip_macro $east_unit] getBBox]
    set low [dbu [expr {max([$west_box yMin], [$east_box yMin])}]]
    set high [dbu [expr {min([$west_box yMax], [$east_box yMax])}]]
    if {$high > $low} {
      lappend shared [list $low $high]
    }
  }
}

# Merged into stretches that do not overlap, south to north
set lanes {}
foreach stretch [lsort -real -index 0 $shared] {
  lassign $stretch low high
  if {[llength $lanes] > 0 && $low <= [lindex $lanes end 1]} {
    lset lanes end 1 [expr {max($high, [lindex $lanes end 1])}]
  } else {
    lappend lanes [list $low $high]
  }
}

# Macros that stand flush with the core's edges leave no room for the bus
# flops beside them, so the bus takes the heights of the bands instead, which
# the rows and their keep-outs leave free
if {[info exists pass_through_heights] && $pass_through_heights eq "bands"} {
  set free {}
  set low $core_ly
  foreach stretch $lanes {
    set high [expr {[lindex $stretch 0] - $macro_halo}]
    if {$high > $low} {
      lappend free [list $low $high]
    }
    set low [expr {max($low, [lindex $stretch 1] + $macro_halo)}]
  }
  if {$core_uy > $low} {
    lappend free [list $low $core_uy]
  }
  set lanes $free
}
set bus_height 0.0
foreach stretch $lanes {
  set bus_height [expr {$bus_height + [lindex $stretch 1] - [lindex $stretch 0]}]
}
puts [format "pass-through bus: %d stretches, %.2f um of height" [llength $lanes] $bus_height]

set pass_in [concat pt_in_valid [bits pt_in_data 0 271]]
set pass_out [concat pt_out_valid [bits pt_out_data 0 271]]
place_pin_row $pass_in west $lanes
place_pin_row $pass_out east $lanes

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Pass-through stages in the edge columns: the flops that take the bus from
# its input ports, and those that drive its output ports
proc neighbours {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "load" && [$iterm isInputSignal])
        || ($direction eq "driver" && [$iterm isOutputSignal])} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc port_flops {pattern direction} {
  set flops {}
  foreach name [ports $pattern] {
    set cells [neighbours [[[ord::get_db_block] findBTerm $name] getNet] $direction]
    for {set depth 0} {$depth < 4 && [llength $cells] > 0} {incr depth} {
      set next {}
      foreach inst $cells {
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "load" && [$iterm isOutputSignal]} {
            lappend next {*}[neighbours [$iterm getNet] load]
          } elseif {$direction eq "driver" && [$iterm isInputSignal]} {
            lappend next {*}[neighbours [$iterm getNet] driver]
          }
        }
      }
      set cells $next
    }
  }
  return [lsort -unique $flops]
}

foreach side {west east} pattern {pt_in_* pt_out_*} direction {load driver} \
    x_low [list $core_lx [expr {$core_ux - $pass_column}]] \
    x_high [list [expr {$core_lx + $pass_column}] $core_ux] {
  set region [odb::dbRegion_create $block pass_$side]
  odb::dbBox_create $region [um $x_low] [um $core_ly] [um $x_high] [um $core_uy]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region pass_$side]
  set flops [port_flops $pattern $direction]
  foreach inst $flops {
    $group addInst $inst
  }
  puts "pass-through: [llength $flops] flops in the $side column"
}

# Pin channels are walls for vertical wires: logic placed in one sends all
# its wires along the channel. Soft blockages keep the placer out of them and
# leave room for repair buffers and hold cells.
foreach channel $channels {
  lassign $channel side upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set x_low [dbu [expr {min([$upper_box xMin], [$lower_box xMin])}]]
  set x_high [dbu [expr {max([$upper_box xMax], [$lower_box xMax])}]]
  set y_low [expr {[dbu [$lower_box yMax]] + $macro_halo}]
  set y_high [expr {[dbu [$upper_box yMin]] - $macro_halo}]
  create_blockage -soft -region [list $x_low $y_low $x_high $y_high]
  puts [format "channel %s: %.2f to %.2f um" $side [dbu [$lower_box yMax]] [dbu [$upper_box yMin]]]
}

source $flow_dir/pdn.tcl

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
