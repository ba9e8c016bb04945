# -----------------------------------------------------------------------------
# spare_free_sites.tcl : spare clusters in free sites after detailed placement
# -----------------------------------------------------------------------------

# Hooked after detailed placement. The clusters are built at their grid
# points, and each spare cell then moves to the nearest run of free sites, so
# that no placed cell is moved for them.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Free sites by row
# =============================================================================

# Row segments and the cells in them, keyed by the row's bottom edge
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set rows_bottom [lsort -integer [dict keys $segments]]
set row_height  [expr {[lindex $rows_bottom 1] - [lindex $rows_bottom 0]}]

set spares {}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach bottom $rows_bottom {
    if {$bottom >= [$box yMax]} {
      break
    }
    if {$bottom + $row_height > [$box yMin]} {
      dict lappend taken $bottom [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {bottom spans} $taken {
  dict set taken $bottom [lsort -integer -index 0 $spans]
}

# Nearest free x in one row for a cell of the given width, or {} when none.
proc nearest_free {segments_of_row spans want width} {
  set best {}
  foreach segment $segments_of_row {
    lassign $segment left right orient site
    set start $left
    foreach span [concat $spans [list [list $right $right]]] {
      lassign $span span_left span_right
      set gap_right [expr {min($span_left, $right)}]
      if {$gap_right - $start >= $width} {
        set x [expr {min(max($want, $start), $gap_right - $width)}]
        set x [expr {$left + (($x - $left) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width <= $gap_right && ($best eq {} || abs($x - $want) < abs([lindex $best 0] - $want))} {
          set best [list $x $orient]
        }
      }
      set start [expr {max($start, $span_right)}]
      if {$start >= $right} {
        break
      }
    }
  }
  return $best
}

# =============================================================================
# Moves
# =============================================================================

set moved 0
set largest 0
foreach inst $spares {
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach bottom $rows_bottom {
    set rise [expr {abs($bottom - $want_y)}]
    if {$best ne {} && $rise >= [lindex $best 0]} {
      continue
    }
    set spans [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]
    set found [nearest_free [dict get $segments $bottom] $spans $want_x $width]
    if {$found eq {}} {
      continue
    }
    lassign $found x orient
    set cost [expr {$rise + abs($x - $want_x)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $bottom $orient]
    }
  }
  if {$best eq {}} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best cost x bottom orient
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus PLACED
  dict lappend taken $bottom [list $x [expr {$x + $width}]]
  dict set taken $bottom [lsort -integer -index 0 [dict get $taken $bottom]]
  set largest [expr {max($largest, $cost)}]
  incr moved
}
puts [format "spares: %d cells moved into free sites, largest move %.2f um" $moved [expr {$largest / double($dbu)}]]

# A spare that overlaps a placed cell stops the flow here.
check_placement -verbose
