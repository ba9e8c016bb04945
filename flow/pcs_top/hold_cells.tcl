# -----------------------------------------------------------------------------
# hold_cells.tcl : HB delay cells for hold repair alone
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) flow hold_repair.tcl]

# Each MAC input needs some 40 ps of hold delay at FF between its pin and its
# register in the band. Three or four BUFx2 a bit filled the band, while
# HB4xp67 gives 34 ps in 1.4 times a BUFx2's width. The HB cells stay on the
# don't-use list for every other step, because port buffering, design repair
# and setup repair took HB1xp67 as their smallest buffer. The port buffers
# themselves are don't-touch from port_drivers.tcl on, so that hold repair
# pads a port path behind its buffer and never turns the buffer into an HB
# cell, which had cost a lane feed-through 59 ps of setup at SS.
set ::hold_cells {HB*xp*_ASAP7*}

# Setup is repaired first with the HB cells barred, and hold after it with
# them freed. This proc replaces the partition's from hold_repair.tcl. Setup
# repair changes no threshold, so that it keeps the swaps made after the
# tree (clock_tree_repair.tcl).
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    error "hold repair: the flow asks for $args, which this repair does not take"
  }
  set command [list repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_vt_swap -verbose]
  puts $command
  {*}$command

  unset_dont_use $::hold_cells
  repair_timing_checked -hold
  set_dont_use $::hold_cells
}
