# -----------------------------------------------------------------------------
# hold_repair.tcl : partition repair that pads only ends below the margin
# -----------------------------------------------------------------------------

# The stock repair after the tree and after global routing also padded ends
# that already met HOLD_SLACK_MARGIN (369 hold buffers for 79 ends in run 31).
# The helper is wrapped here with the layout tool's options from the tools
# folder, which keep hold repair to the ends that miss the margin.
source [file join $::env(PROJECT_DIR) tools hold_options.tcl]

if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}

proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args {*}$::hold_repair_args
}
