# -----------------------------------------------------------------------------
# place_partitions.tcl : six partitions in one row along the south edge
# -----------------------------------------------------------------------------

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Partitions by query
# =============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
      error "block [$inst getName] is not a partition"
    }
    lappend partitions [list $index $inst]
  }
}
set origins $::floorplan(partition_origins)
if {[llength $partitions] != [llength $origins]} {
  error "found [llength $partitions] partitions for [llength $origins] places"
}

# =============================================================================
# Orientation
# =============================================================================

# The lane pins must face the die's south edge. R0 keeps the master's lower
# edge down, MX turns its upper edge down.
set master [[lindex $partitions 0 1] getMaster]
set height [$master getHeight]
set lane_y {}
foreach term [$master getMTerms] {
  if {[string match lane_* [$term getName]]} {
    set box [$term getBBox]
    lappend lane_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set lane_middle [expr {[tcl::mathop::+ {*}$lane_y] / [llength $lane_y]}]
set orientation [expr {$lane_middle < $height / 2.0 ? "R0" : "MX"}]

# =============================================================================
# Row, west to east
# =============================================================================

foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [lindex $origins $index]
  set y $::floorplan(partition_bottom)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "partition %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}
