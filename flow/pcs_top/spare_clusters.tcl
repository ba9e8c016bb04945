# -----------------------------------------------------------------------------
# spare_clusters.tcl : top spares by area and placed report
# -----------------------------------------------------------------------------

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set left  [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]

# =============================================================================
# Placement areas
# =============================================================================

# The south strip under the partitions holds the lane port buffers, the
# repair and hold cells behind them and the clock trunk, and gets a row of
# clusters of its own. The channels between partitions get none.
# The strip's clusters leave out the flop. The strip has no register and no
# clock leaf, and the tree builder balanced 13 flops there with the band,
# which made the whole band about 40 ps later at SS (run 40).
set ::spare_areas [list \
  [list band  $left $::floorplan(band_bottom) $right $::floorplan(band_top)] \
  [list west  $::floorplan(west_left) $::floorplan(west_bottom) $::floorplan(west_right) $::floorplan(band_bottom)] \
  [list south $left [expr {[$core yMin] / double($dbu)}] $right $::floorplan(partition_bottom) flop]]

source $::env(PROJECT_DIR)/flow/spare_free_sites.tcl

# =============================================================================
# Report
# =============================================================================

source [file join [file dirname [info script]] report_placed.tcl]
