# Spare cell clusters, sourced by the clock tree stage once the tree is built

source [settings_file spare]

set block [ord::get_db_block]
set grid [um $spare_grid]

# Registers and clock gates
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || !([$master isSequential] || [string match *lgcp* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend targets [list $x $y]
}

# Targets by grid square
array set weight {}
foreach target $targets {
  lassign $target x y
  set key "[expr {$x / $grid}],[expr {$y / $grid}]"
  if {[info exists weight($key)]} {
    incr weight($key)
  } else {
    set weight($key) 1
  }
}
set squares [lsort -dictionary [array names weight]]

# Squares within the radius of each square; a cluster stands on a square
# that holds targets, so the cover is symmetric
set reach [expr {int(round(double($spare_radius) / $spare_grid))}]
array set near {}
foreach square $squares {
  lassign [split $square ,] i j
  set near($square) {}
  for {set di -$reach} {$di <= $reach} {incr di} {
    set left [expr {$reach - abs($di)}]
    for {set dj -$left} {$dj <= $left} {incr dj} {
      set other "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists weight($other)]} {
        lappend near($square) $other
      }
    }
  }
}

# Greedy cover: the square that reaches most uncovered targets, until none
# is left
array set score {}
foreach square $squares {
  set score($square) 0
  foreach other $near($square) {
    incr score($square) $weight($other)
  }
}
array set covered {}
set centres {}
while {[array size covered] < [llength $squares]} {
  set best ""
  set best_score 0
  foreach square $squares {
    if {$score($square) > $best_score} {
      set best $square
      set best_score $score($square)
    }
  }
  lappend centres $best
  foreach other $near($best) {
    if {[info exists covered($other)]} {
      continue
    }
    set covered($other) 1
    foreach neighbour $near($other) {
      incr score($neighbour) -$weight($other)
    }
  }
}

# Clusters numbered from south-west to north-east
set centres [lsort -command {apply {{a b} {
  lassign [split $a ,] ai aj
  lassign [split $b ,] bi bj
  expr {$aj != $bj ? $aj - $bj : $ai - $bi}
}}} $centres]

# Rows by height, and the cells already fixed, where no spare may go
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Places of a cluster's cells, rows of about the set width from its lower
# left corner, or nothing if a cell leaves the rows or meets a taken box
proc cluster_places {masters x0 y0} {
  global rows taken row_height site_width spare_row_width
  set places {}
  set x $x0
  set y $y0
  foreach master $masters {
    set width [$master getWidth]
    if {$x + $width > $x0 + [um $spare_row_width]} {
      set x $x0
      incr y $row_height
    }
    if {![info exists rows($y)]} {
      return {}
    }
    set orient ""
    foreach row $rows($y) {
      lassign $row row_x0 row_x1 row_orient
      if {$row_x0 <= $x && $x + $width <= $row_x1 && ($x - $row_x0) % $site_width == 0} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return {}
    }
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x + $width && $y < $by1 && $by0 < $y + $row_height} {
        return {}
      }
    }
    lappend places [list $master $x $y $orient]
    incr x $width
  }
  return $places
}

# Cells of each cluster in a block around its centre, legal and fixed, so
# that no later step moves them. Where the block does not fit, it moves out
# a row or a few sites at a time.
# Centre of a cluster: the middle of its spare cells, ties left out
proc cluster_centre {prefix} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]] && ![string match ${prefix}_tie_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc place_cluster {centre} {
  global block grid core site_width row_height spare_cluster_cells spare_tie_fanout spare_row_width \
    spare_search tie_master taken spare_cells spare_area spare_flops tie_cells cluster
  lassign [split $centre ,] i j
  set prefix [format spare_c%02d $cluster]
  set masters {}
  foreach {name count} $spare_cluster_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [[ord::get_db] findMaster $name]
    }
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set k 0} {$k < $ties} {incr k} {
    lappend masters $tie_master
  }

  set cx [expr {$i * $grid + $grid / 2}]
  set cy [expr {$j * $grid + $grid / 2}]
  set places {}
  for {set step 0} {$step <= $spare_search && $places eq {}} {incr step} {
    foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0 $step $step -$step -$step $step -$step -$step $step] {
      set x0 [expr {$cx - [um $spare_row_width] / 2 + $dx * [um 2]}]
      set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
      set y0 [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height + ($dy - 1) * $row_height}]
      set places [cluster_places $masters $x0 $y0]
      if {$places ne {}} {
        break
      }
    }
  }
  if {$places eq {}} {
    error "spares: cluster $cluster finds no room near ([expr {$cx / [um 1]}], [expr {$cy / [um 1]}]) um"
  }

  set index 0
  set tie_index 0
  set tie_nets {}
  foreach place $places {
    lassign $place master x y orient
    if {$master eq $tie_master} {
      set name ${prefix}_tie_$tie_index
    } else {
      set name ${prefix}_$index
      incr index
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
      incr tie_index
      incr tie_cells
    } else {
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
        incr spare_flops
      }
    }
  }

  # Inputs, up to the fanout limit on each tie
  set load 0
  set tie 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]] || [string match ${prefix}_tie_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$load == $spare_tie_fanout} {
        set load 0
        incr tie
      }
      $iterm connect [lindex $tie_nets $tie]
      incr load
    }
  }
  incr cluster
  return [cluster_centre $prefix]
}

set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set core [$block getCoreArea]
set spare_cells 0
set spare_area 0
set spare_flops 0
set tie_cells 0
set cluster 0
set placed {}
foreach centre $centres {
  lappend placed [place_cluster $centre]
}

# A cluster that stepped aside can leave a target out of reach, which then
# gets a cluster on its own square
set added 0
foreach target $targets {
  lassign $target x y
  set nearest inf
  foreach centre $placed {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  if {$nearest > [um $spare_reach]} {
    lappend placed [place_cluster "[expr {$x / $grid}],[expr {$y / $grid}]"]
    incr added
  }
}
global_connect

# Repair and the tree leave the spares alone. Flops stay free, because the
# tree builder stops on a register that it must not touch.
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_low_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set dbu_area [expr {[ord::microns_to_dbu 1] ** 2}]
puts [format "spares: %d clusters, %d added for targets left over, %d cells, %.0f um2, %d flops, %d ties, %d registers and clock gates within %g um" \
  $cluster $added $spare_cells [expr {double($spare_area) / $dbu_area}] $spare_flops $tie_cells \
  [llength $targets] $spare_radius]
