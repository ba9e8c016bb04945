# -----------------------------------------------------------------------------
# hold_cells.tcl : HB delay cells for hold repair alone
# -----------------------------------------------------------------------------

# Each MAC input needs some 40 ps of hold delay at FF between its pin and its
# register in the band. Three or four BUFx2 a bit filled the band, while
# HB4xp67 gives 34 ps in 1.4 times a BUFx2's width. The HB cells stay on the
# don't-use list for every other step, because port buffering, design repair
# and setup repair took HB1xp67 as their smallest buffer. The port buffers
# themselves are don't-touch from port_drivers.tcl on, so that hold repair
# pads a port path behind its buffer and never turns the buffer into an HB
# cell, which had cost a lane feed-through 59 ps of setup at SS.

# The stock step after global routing repairs setup and hold in one call of
# repair_timing_helper. The helper is wrapped here so that setup is repaired
# first with the HB cells barred, and hold after it with them freed. The tree
# hook calls the same wrapper.
set ::hold_cells {HB*xp*_ASAP7*}

# The hold call takes the layout tool's own options from the tools folder,
# which keep it to the ends below the margin. Without them it padded 781 lane
# outputs that already held some 30 ps at FF.
source [file join $::env(PROJECT_DIR) tools top_repair.tcl]

if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}

proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup {*}$args
  unset_dont_use $::hold_cells
  flow_repair_timing_helper -hold {*}$::hold_repair_args {*}$args
  set_dont_use $::hold_cells
}
