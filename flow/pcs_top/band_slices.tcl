# -----------------------------------------------------------------------------
# band_slices.tcl : band registers held over their own partition
# -----------------------------------------------------------------------------

# The placer draws the return registers of register slice k towards slice
# k-1, which reads them, so that they land over the neighbouring partition.
# Each register of u_retime_k and u_slice_k that lies beyond partition k's
# span (to the middle of the channels) is moved back a micron inside the
# span's edge. All band registers are then held while the logic is placed
# again from its present places, so that spreading pushes no other register
# out. The micron leaves room for legalization.
# Regions cannot do this here, because the placer closes a region to all
# other cells, port buffers and repair buffers among them.

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half_channel [expr {$::floorplan(channel) / 2.0}]
set margin 1.08

# =============================================================================
# Partition spans
# =============================================================================

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set spans $index [list [expr {[$box xMin] / double($dbu) - $half_channel + $margin}] \
      [expr {[$box xMax] / double($dbu) + $half_channel - $margin}]]
  }
}

# =============================================================================
# Registers beyond their span
# =============================================================================

set held {}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(retime|slice)_(\d+)\.} [$inst getName] -> kind index]} {
    continue
  }
  lassign [dict get $spans $index] west east
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set west_dbu [expr {round($west * $dbu)}]
  set east_dbu [expr {round($east * $dbu) - $width}]
  if {$x < $west_dbu || $x > $east_dbu} {
    $inst setLocation [expr {min(max($x, $west_dbu), $east_dbu)}] $y
    incr moved
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}

global_placement -incremental -density [place_density_with_lb_addon]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "band_slices: $moved of [llength $held] registers moved back over their partition"

# =============================================================================
# Report
# =============================================================================

source [file join [file dirname [info script]] report_placed.tcl]
