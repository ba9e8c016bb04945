# -----------------------------------------------------------------------------
# pin_constraints.tcl : partition pins by side and by lane
# -----------------------------------------------------------------------------

# Lane pins lie on the south edge between the macro stacks, each lane below
# its own logic, lane 0 to the west. The clock pin is fixed at the middle of
# the south edge. MAC, configuration, status, reset and test pins lie on the
# north edge, where the top's retiming band is.

set lanes 4
set block_bits 66
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Span between the macro stacks
# =============================================================================

set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west_edge  [expr {[$die xMin] / double($dbu)}]
set east_edge  [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $die_middle} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}

# A micron on each side keeps the pins clear of the macro halos.
set west_edge [expr {$west_edge + 1.0}]
set east_edge [expr {$east_edge - 1.0}]

# =============================================================================
# Clock
# =============================================================================

# M5 tracks start at 0.012 um on a 0.048 um pitch.
set clock_gap 1.0
set clock_x   [expr {0.012 + round(($die_middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.096} \
  -force_to_die_boundary

# =============================================================================
# Lanes
# =============================================================================

set slice [expr {($east_edge - $west_edge - $clock_gap) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit [expr {$lane * $block_bits}]} {$bit < ($lane + 1) * $block_bits} {incr bit} {
    lappend names "lane_tx_data\[$bit\]" "lane_rx_data\[$bit\]"
  }
  lappend names "lane_tx_valid\[$lane\]" "lane_tx_ready\[$lane\]"
  lappend names "lane_rx_valid\[$lane\]" "lane_rx_slip\[$lane\]"

  set start [expr {$west_edge + $lane * $slice + ($lane >= $lanes / 2 ? $clock_gap : 0)}]
  set end   [expr {$start + $slice}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
}

# =============================================================================
# North edge
# =============================================================================

# The MAC pins run in bit order along the whole north edge, each transmit
# bit beside the receive bit of the same number, so that the top's
# retiming register of every bit sits straight above its own pin. Bunched
# into 12 to 14 um groups, their registers spread along the top's band and
# every bit jogged across it.
set mac_pairs {{mac_tx_valid mac_rx_valid}}
foreach {bus width} {port 4 data 64 ctrl 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend mac_pairs [list "mac_tx_$bus\[$bit\]" "mac_rx_$bus\[$bit\]"]
  }
}
lappend mac_pairs {mac_tx_ready}

set mac_west  [expr {[$die xMin] / double($dbu) + 0.5}]
set mac_east  [expr {[$die xMax] / double($dbu) - 0.5}]
set mac_pitch [expr {($mac_east - $mac_west) / [llength $mac_pairs]}]
set mac_pins  {}
set index 0
foreach pair $mac_pairs {
  set offset 0.0
  foreach name $pair {
    set x [expr {$mac_west + ($index + 0.25 + $offset) * $mac_pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    lappend mac_pins $name
    set offset 0.5
  }
  incr index
}
puts "pins: [llength $mac_pins] MAC pins at [format %.3f $mac_pitch] um a bit pair"

# Configuration, status, reset and test pins take the free places between
# them.
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || $name eq "clk" || [string match lane_* $name] || $name in $mac_pins} {
    continue
  }
  lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:*
