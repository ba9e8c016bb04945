# -----------------------------------------------------------------------------
# pins.tcl : top pins in line with the partition pins
# -----------------------------------------------------------------------------

# MAC pins go on the north edge and lane pins on the south edge, each on the
# layer and x of the same pin of its own partition, so that the lane nets and
# the MAC paths through the retiming band run straight. APB, scan and resets
# lie on the west edge beside the west region, and clk at the southwest
# corner.

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# =============================================================================
# Partition pins by name
# =============================================================================

set origins {}
set master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
    if {[$inst getOrient] ni {R0 MX}} {
      error "partition [$inst getName] is turned [$inst getOrient]"
    }
    dict set origins $index [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set master [$inst getMaster]
  }
}

# Pin place in the master (layer and x), and the width of each bus.
set partition_pins {}
set bus_width {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict set partition_pins [$term getName] [list $layer $x]
  if {[regexp {^(\w+)\[\d+\]$} [$term getName] -> bus]} {
    dict incr bus_width $bus
  }
}

# =============================================================================
# North and south edges
# =============================================================================

set placed 0
set west {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![regexp {^(mac|lane)_\w+} $port]} {
    if {$port ne "clk" && [[$block findBTerm $port] getSigType] eq "SIGNAL"} {
      lappend west $port
    }
    continue
  }

  # Bit k*W+i of a top bus is bit i of partition k, and a scalar partition
  # pin takes one top bit for each partition.
  regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
  if {[dict exists $bus_width $bus]} {
    set width [dict get $bus_width $bus]
    set index [expr {$bit / $width}]
    set pin "$bus\[[expr {$bit % $width}]\]"
  } else {
    set index $bit
    set pin $bus
  }
  lassign [dict get $partition_pins $pin] layer x
  set x [expr {[dict get $origins $index] + $x}]
  set y [expr {[string match lane_* $port] ? 0 : $die_top}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "pins: $placed MAC and lane pins in line with their partitions"

# =============================================================================
# Clock
# =============================================================================

# The trunk runs east along the south strip from here.
place_pin -pin_name clk -layer M5 -location [list $::floorplan(west_left) 0] -force_to_die_boundary

# =============================================================================
# West edge
# =============================================================================

# Resets and clocks first, then APB, then scan, from the top of the west
# region down, five M4 tracks apart.
set order {}
foreach pattern {rst_n presetn pclk p* scan_en test_mode scan_*} {
  foreach port $west {
    if {[string match $pattern $port] && $port ni $order} {
      lappend order $port
    }
  }
}
set step 0.24
set y [expr {$::floorplan(band_top) - $step}]
foreach port $order {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}
if {$y < $::floorplan(west_bottom)} {
  error "west pins run below the west region to y $y"
}
puts "pins: [llength $order] APB, scan and reset pins on the west edge"
