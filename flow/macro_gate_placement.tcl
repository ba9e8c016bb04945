# -----------------------------------------------------------------------------
# macro_gate_placement.tcl : SRAM clock gates beside their clock pins
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow macro_clock_gates.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Cells already fixed in the rows
# =============================================================================

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::box_is_free {taken x_min y_min x_max y_max} {
  foreach box $taken {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Gates
# =============================================================================

# Each gate takes the first free site of the row segment that starts at the
# macro's halo on its pin side, in the row nearest its pin. Both gates of a
# macro then stand one above the other, a site or two from the halo. They
# are fixed and don't-touch from here on, so that legalization, the tree and
# repair neither move nor resize them.
set rows [$block getRows]

foreach entry [::macro_clock_gates] {
  lassign $entry gate macro pin
  lassign [[$macro findITerm $pin] getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set east [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set width  [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]

  # Row segments beside the macro, nearest the pin first
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {$east && [$box xMin] < [$macro_box xMax]} {
      continue
    }
    if {!$east && [$box xMax] > [$macro_box xMin]} {
      continue
    }
    set gap [expr {$east ? [$box xMin] - [$macro_box xMax] : [$macro_box xMin] - [$box xMax]}]
    if {$gap > 5 * $dbu} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($middle - $pin_y)}] $row]
  }

  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row  [lindex $candidate 1]
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set y    [$box yMin]
    for {set offset 0} {$offset < 20} {incr offset} {
      if {$east} {
        set x [expr {[$box xMin] + $offset * $step}]
      } else {
        set x [expr {[$box xMax] - $width - $offset * $step}]
      }
      if {[::box_is_free $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no free site beside [$macro getName]/$pin for [$gate getName]"
  }

  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

  foreach term [$gate getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found gate_x gate_y
    }
  }
  puts [format "macro gate: %s at (%.3f, %.3f) %s, output %.2f um from %s/%s" [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$gate getMaster] getName] \
    [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}] [$macro getName] $pin]
}
