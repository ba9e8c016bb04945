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
# MAC retiming registers over their pins
# =============================================================================

# Each MAC bit enters at a top pin on the x of its partition pin. Its
# retiming register is put on that x too, in the band row where it lands
# closest, so that the bit runs straight down and adds no horizontal wire
# to the band. A partition's transmit and receive pins of one bit lie about
# 0.5 um apart, less than a register's width, so the registers of
# neighbouring bits stack over the rows. A gap of ten sites after each
# register leaves room for its inverter and port buffer.
set gap [expr {round(0.54 * $dbu)}]
set band_bottom [expr {round($::floorplan(band_bottom) * $dbu)}]
set band_rows [expr {int(round(($::floorplan(band_top) - $::floorplan(band_bottom)) / 0.27))}]
set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

set aligned 0
foreach index [dict keys $spans] {
  set partition [$block findInst u_partition_$index]
  set wanted {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^u_retime_$index\\.(partition_tx|mac_rx|mac_tx)_(\[a-z\]+)(\\\[\\d+\\\])?\\\$" $name -> side field bit]} {
      continue
    }
    set pin [expr {$side eq "partition_tx" ? "mac_tx" : $side}]_$field$bit
    set term [$partition findITerm $pin]
    if {$term eq "NULL"} {
      continue
    }
    set box [$term getBBox]
    lappend wanted [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }

  set free [lrepeat $band_rows 0]
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set left [expr {($target - $width / 2) / $site * $site}]
    set best -1
    for {set row 0} {$row < $band_rows} {incr row} {
      set x [expr {max($left, [lindex $free $row])}]
      if {$best < 0 || $x - $left < $best_cost} {
        set best $row
        set best_cost [expr {$x - $left}]
        set best_x $x
      }
    }
    $inst setLocation $best_x [expr {$band_bottom + $best * $row_height}]
    lset free $best [expr {$best_x + $width + $gap}]
    incr aligned
  }
}
puts "band_slices: $aligned MAC registers put over their partition pins"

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
