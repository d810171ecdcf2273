# Metal-only change on the routed database: spares take over cells or get
# new connections, and only the touched nets are routed again

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/setup.tcl
source [settings_file place]
source [settings_file route]
source [settings_file eco]

read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Every cell's master and place, to prove that none changes
proc base_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $cells
}
set base [base_cells]
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Every signal pin's net and every port's, to find what a change moved
proc connections {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    dict set pins [list [$bterm getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set base_connections [connections]

proc is_free_spare {inst} {
  if {![regexp {^spare_c[0-9]+_[0-9]+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare of a master nearest to a place
proc nearest_spare {master x y} {
  global block
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![is_free_spare $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free spare $master left"
  }
  return $best
}

# A spare of the same master takes over every connection of a cell, and the
# cell takes the spare's ties, so that it becomes a spare itself
proc swap_cell {name {spare_name ""}} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $name"
  }
  set master [[$inst getMaster] getName]
  lassign [centre $inst] x y
  if {$spare_name eq ""} {
    set spare [nearest_spare $master $x $y]
  } else {
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master || ![is_free_spare $spare]} {
      error "metal_eco: $spare_name is no free spare $master"
    }
  }
  # Spares and their ties are held against repair, and the cell that is
  # taken over is held from now on
  $spare setDoNotTouch 0
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set spare_iterm [$spare findITerm $pin]
    set net [$iterm getNet]
    set spare_net [$spare_iterm getNet]
    foreach held [list $net $spare_net] {
      if {$held ne "NULL"} {
        $held setDoNotTouch 0
      }
    }
    $iterm disconnect
    $spare_iterm disconnect
    if {$net ne "NULL"} {
      $spare_iterm connect $net
    }
    if {$spare_net ne "NULL"} {
      $iterm connect $spare_net
    }
    touch $net
    touch $spare_net
    if {$spare_net ne "NULL"} {
      $spare_net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1

  lassign [centre $spare] sx sy
  puts [format "metal_eco: %s takes over %s (%s), %.1f um away" [$spare getName] $name $master \
    [expr {double(abs($sx - $x) + abs($sy - $y)) / [um 1]}]]

  # Names go with the function, so that equivalence, scan and test patterns
  # find a register where they expect it, and the freed cell becomes a spare
  # by name too
  set spare_name [$spare getName]
  $spare rename ${name}_moving
  $inst rename $spare_name
  $spare rename $name
}

# Drivers and loads of a net. An input port drives its net and an output
# port loads it.
proc drivers_and_loads {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
      default {incr drivers; incr loads}
    }
  }
  list $drivers $loads
}

# A pin moves to another net. A driven net takes one driver and at most the
# fanout limit of loads, since no buffer can be added.
proc connect_pin {pin_name net_name} {
  global block eco_max_fanout
  lassign [split $pin_name /] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "metal_eco: no pin $pin_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $net_name"
  }
  $inst setDoNotTouch 0
  foreach held [list [$iterm getNet] $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lassign [drivers_and_loads $net] drivers loads
  if {$drivers > 1 || $loads > $eco_max_fanout} {
    error "metal_eco: $net_name has $drivers drivers and $loads loads"
  }
  puts "metal_eco: $pin_name on $net_name"
}

# A net for a spare's output, which has none while the spare waits
proc new_net {net_name} {
  global block
  if {[$block findNet $net_name] ne "NULL"} {
    error "metal_eco: net $net_name exists"
  }
  odb::dbNet_create $block $net_name
  puts "metal_eco: new net $net_name"
}

# A pin back onto the nearest spare tie with room
proc tie_pin {pin_name} {
  global block eco_max_fanout
  lassign [split $pin_name /] name pin
  lassign [centre [$block findInst $name]] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match spare_c*_low_* [$net getName]] || [llength [$net getITerms]] > $eco_max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [centre [$iterm getInst]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no spare tie has room for $pin_name"
  }
  connect_pin $pin_name [$best getName]
}

# A net that the change brings. Names of new nets start with eco, so that a
# misspelt layout net stops the stage instead of making a new one.
proc change_net {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco* $net_name]} {
    error "metal_eco: no net $net_name"
  }
  odb::dbNet_create $block $net_name
}

proc free_spare {name masters} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_free_spare $inst]} {
    error "metal_eco: $name is no free spare"
  }
  if {[[$inst getMaster] getName] ni $masters} {
    error "metal_eco: $name is a [[$inst getMaster] getName], not one of $masters"
  }
  return $inst
}

# A spare gate takes a function: its output drives a net, new or not, and
# each input named moves from its tie to a net. Inputs left out stay tied low.
proc use_gate {name output_net inputs} {
  global block
  set inst [free_spare $name {sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_mux2_1}]
  change_net $output_net
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      connect_pin $name/[[$iterm getMTerm] getName] $output_net
    }
  }
  foreach {pin net_name} $inputs {
    change_net $net_name
    connect_pin $name/$pin $net_name
  }
}

# The clock port behind a clock pin, through the tree's buffers, inverters
# and clock gates
proc clock_root {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr seen] > 64} {
      return ""
    }
    set inputs {}
    foreach iterm [signal_iterms $driver] {
      if {[$iterm getIoType] eq "INPUT"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A port behind a pin through buffers and inverters, with the inversions
# counted
proc driving_port {net} {
  set inversions 0
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr seen] > 64} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return {}
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]
}

# A spare flop becomes the synthesized register: its clock, reset, data and
# scan enable, and a place in the scan chain right after another register
set used_flops {}
proc use_flop {name register pins chain_after} {
  global block used_flops
  set inst [free_spare $name {sg13g2_sdfrbpq_1}]
  set previous [$block findInst $chain_after]
  if {$previous eq "NULL"} {
    error "metal_eco: no register $chain_after"
  }
  set chain_net [[$previous findITerm Q] getNet]
  set next ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "metal_eco: $chain_after drives no scan input directly"
  }
  set output_net [regsub {\$_.*$} $register ""]
  if {[$block findNet $output_net] ne "NULL"} {
    error "metal_eco: net $output_net exists"
  }
  odb::dbNet_create $block $output_net
  connect_pin $name/Q $output_net
  foreach {pin net_name} $pins {
    if {$pin ni {CLK RESET_B D SCE}} {
      error "metal_eco: $pin of $register is set by the chain"
    }
    change_net $net_name
    connect_pin $name/$pin $net_name
  }
  connect_pin $name/SCD [$chain_net getName]
  connect_pin [$next getName]/SCD $output_net
  if {$::eco_flop_names eq "register"} {
    $inst rename $register
  }
  dict set used_flops [$inst getName] [list $register $chain_after [$next getName]]
  puts "metal_eco: $name becomes $register, in the chain between $chain_after and [$next getName]"
}

# The change, its checks and its route. The message that stops the stage is
# also written to eco_stop.txt, so that a fault list is judged by the error
# that ended the run and not by a line met on the way.
file delete $reports_dir/eco_stop.txt
if {[catch {
  # Changes. The global route keeps off the layers that the change must hold.
  foreach layer $eco_held_layers {
    set_global_routing_layer_adjustment $layer 1.0
  }
  global_route -start_incremental
  source $::env(ECO_CHANGES)

  # Nets on both sides of every pin that the list moved, by a command of the
  # stage or otherwise, are checked and routed again
  set moved_pins 0
  set connections [connections]
  foreach pin [lsort -unique [concat [dict keys $base_connections] [dict keys $connections]]] {
    set before [expr {[dict exists $base_connections $pin] ? [dict get $base_connections $pin] : ""}]
    set after [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
    if {$before ne $after} {
      incr moved_pins
      foreach name [list $before $after] {
        if {$name ne ""} {
          dict set touched $name 1
        }
      }
    }
  }

  # Each used flop is clocked by the clock of its chain, on both sides of it
  foreach flop [dict keys $used_flops] {
    lassign [dict get $used_flops $flop] register before after
    set roots {}
    foreach name [list $flop $before $after] {
      lappend roots [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    }
    if {[lindex $roots 0] eq "" || [llength [lsort -unique $roots]] != 1} {
      error "metal_eco: $register is clocked by '[lindex $roots 0]' in a chain of '[lindex $roots 1]' and '[lindex $roots 2]'"
    }
    puts "metal_eco: $register on [lindex $roots 0], as its chain"
  }

  # Every clock gate that drives a net, spare or not, has test_mode on its
  # test enable, not inverted. All are checked, so that a change to the
  # buffer tree of test_mode is caught too.
  set gates 0
  foreach inst [$block getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} {
      continue
    }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [driving_port [$enable getNet]] ne {test_mode 0}} {
      error "metal_eco: clock gate [$inst getName] has its test enable off test_mode"
    }
    incr gates
  }
  puts "metal_eco: $gates clock gates have their test enable on test_mode"

  # Every net that the change brings, however it was made, has one driver
  # and a load
  set created_nets {}
  foreach net [$block getNets] {
    if {[dict exists $base_nets [$net getName]]} {
      continue
    }
    lappend created_nets [$net getName]
    lassign [drivers_and_loads $net] drivers loads
    if {$drivers != 1 || $loads == 0} {
      error "metal_eco: new net [$net getName] has $drivers drivers and $loads loads"
    }
  }

  # Every net that the change touched has at most one driver, a driver if
  # it has loads, and no more loads than the fanout limit
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal_eco: changed net $name was removed"
    }
    lassign [drivers_and_loads $net] drivers loads
    if {$drivers > 1 || ($drivers == 0 && $loads > 0) || $loads > $eco_max_fanout} {
      error "metal_eco: changed net $name has $drivers drivers and $loads loads"
    }
  }
  puts "metal_eco: $moved_pins pins moved, [llength $created_nets] new nets, [dict size $used_flops] spare flops used"

  # Which instance is which synthesized register, for equivalence and test
  set register_map [open $results_dir/register_map.txt w]
  puts $register_map "# instance register"
  foreach flop [dict keys $used_flops] {
    puts $register_map "$flop [lindex [dict get $used_flops $flop] 0]"
  }
  close $register_map
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
  puts "metal_eco: [dict size $touched] nets routed again"

  detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1

  # Base layers: the same cells in the same places
  if {[base_cells] ne $base} {
    error "metal_eco: a cell was added, removed or moved"
  }

  # A metal-only change can add no diode or buffer, so any fault stops it
  set markers [regexp -all {violation type} [read [open $reports_dir/eco_route_drc.rpt]]]
  set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
  set faults [flow_hook wiring_faults]
  puts "metal_eco: $markers router violations"
  puts "metal_eco: $antennas antenna violations"
  puts "metal_eco: $faults wiring faults"
  if {$markers || $antennas || $faults} {
    error "metal_eco: the routed change is not clean"
  }
  puts "metal_eco: routed clean"

  write_db $results_dir/final.odb
  write_def $results_dir/final.def
  write_verilog -remove_cells $filler_cells $results_dir/final.v
} message options]} {
  set stop [open $reports_dir/eco_stop.txt w]
  puts $stop $message
  close $stop
  return -options $options $message
}
