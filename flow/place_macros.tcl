# -----------------------------------------------------------------------------
# place_macros.tcl : FIFO SRAMs in two stacks against the side edges
# -----------------------------------------------------------------------------

# Lanes 0 and 1 take the west stack and lanes 2 and 3 the east stack. The
# transmit macros take the two lower slots, next to the lane logic on the
# south edge, because the transmit read has no spare stage. Slots count from
# the south.
set macro_slots {
  "u_tx 0" {west 0}
  "u_tx 1" {west 1}
  "u_rx 0" {west 2}
  "u_rx 1" {west 3}
  "u_tx 3" {east 0}
  "u_tx 2" {east 1}
  "u_rx 3" {east 2}
  "u_rx 2" {east 3}
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set row_height 0.27
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# =============================================================================
# Macros by query
# =============================================================================

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(u_tx|u_rx)\W+g_lane\W+(\d+)\W} $name -> path lane]} {
    error "SRAM $name is not in a lane of u_tx or u_rx"
  }
  if {![dict exists $macro_slots "$path $lane"]} {
    error "no stack slot for $name"
  }
  lassign [dict get $macro_slots "$path $lane"] side index

  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pitch  [expr {ceil($height / $row_height) * $row_height}]
  set y      [expr {$core_bottom + $index * $pitch}]

  # The pins lie on the LEF's west edge, so the west stack is mirrored to
  # face them east, into the partition.
  if {$side eq "west"} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 8} {
  error "placed $placed SRAMs, expected 8"
}
puts "placed $placed SRAMs in two stacks"
