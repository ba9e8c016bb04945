# -----------------------------------------------------------------------------
# regions.tcl : blockages that leave the band and west region
# -----------------------------------------------------------------------------

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

# =============================================================================
# Partitions, west to east
# =============================================================================

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set spans [lsort -real -index 0 $spans]
set row_bottom $::floorplan(partition_bottom)
set row_top    $::floorplan(partition_top)

# =============================================================================
# Routing-only strips
# =============================================================================

# The placer packs no logic into the channels, the east strip or the west
# column under the west region. The south strip takes only the lane port
# buffers, which stand between each lane pin and its partition pin, so it is
# held to a low density instead. Before repair the blockages turn soft
# (open_strips.tcl), so that repeaters and the clock tree may use them.
set south_strip [list $core_left $core_bottom $core_right $row_bottom]
create_blockage -region $south_strip -max_density 30

set strips [list [list $core_left $row_bottom $::floorplan(west_right) $::floorplan(west_bottom)]]
for {set index 0} {$index < [llength $spans] - 1} {incr index} {
  lappend strips [list [lindex $spans $index 1] $row_bottom [lindex $spans [expr {$index + 1}] 0] $row_top]
}
lappend strips [list [lindex $spans end 1] $row_bottom $core_right $row_top]

foreach strip $strips {
  create_blockage -region $strip
}
puts "regions: south strip at 30% and [llength $strips] strips closed to placement"
