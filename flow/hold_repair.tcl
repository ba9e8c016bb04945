# -----------------------------------------------------------------------------
# hold_repair.tcl : timing repair that pads only ends below the margin
# -----------------------------------------------------------------------------

# Hold options of the layout tool
source [file join $::env(PROJECT_DIR) tools hold_options.tcl]

# =============================================================================
# Checked repair
# =============================================================================

# Repair must leave every end at or above HOLD_SLACK_MARGIN. An end left below
# it, or a hold buffer count that cannot be read, stops the step.
proc repair_timing_checked {args} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set command [list repair_timing {*}$args -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin \
    {*}$::hold_repair_args -verbose]
  puts $command
  {*}$command

  set buffers [rsz::hold_buffer_count]
  if {![string is integer -strict $buffers] || $buffers < 0} {
    error "hold repair: no count of inserted hold buffers"
  }
  set worst [worst_slack -min]
  if {![string is double -strict $worst]} {
    error "hold repair: no worst hold slack"
  }
  if {$worst < $margin} {
    error [format "hold repair: worst hold slack %.3f ps below the margin of %s ps, %d hold buffers in the step" \
      $worst $margin $buffers]
  }
  puts [format "hold repair: %d hold buffers in the step, worst hold slack %.3f ps, margin %s ps" \
    $buffers $worst $margin]
}

# =============================================================================
# Flow entry
# =============================================================================

# The flow's global routing step calls repair_timing_helper, and so does the
# tree hook. This proc replaces the flow's own, so that the call above keeps
# its options whatever that proc passes.
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    error "hold repair: the flow asks for $args, which this repair does not take"
  }
  repair_timing_checked
}
