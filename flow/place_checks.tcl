# Stops on what the placed design must never carry: untimed ports and
# endpoints, a supply net in pieces, and a macro off the core, off the grid
# or over another

with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave ports or endpoints untimed"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "placed design: constraints complete, supplies connected, [expr {[llength $macro_boxes] / 2}] macros legal"
