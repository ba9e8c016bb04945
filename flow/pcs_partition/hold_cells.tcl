# -----------------------------------------------------------------------------
# hold_cells.tcl : HB delay cells for the partition's hold repair alone
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow hold_repair.tcl]

# Hold repair padded the short register and shift paths with 907 BUFx2 and
# BUFx4 (74.5 um2). The HB delay cells give more delay for their width, and
# padded the same layout with 527 cells (37.7 um2), so they are freed for
# hold repair alone. They stay barred for setup repair, which would take
# HB1xp67 as its smallest buffer.
set ::hold_cells {HB*xp*_ASAP7*}

# Setup first with the HB cells barred, then the checked hold repair.
# Setup repair changes no threshold here: its finish sized every cell for
# leakage and put 1,357 cells back to slower thresholds, which took the
# swap step's CRC cone from +79 to +34 ps at 888.9 ps.
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    error "hold repair: the flow asks for $args, which this repair does not take"
  }
  set command [list repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap -verbose]
  puts $command
  {*}$command

  unset_dont_use $::hold_cells
  repair_timing_checked -hold
  set_dont_use $::hold_cells
}
