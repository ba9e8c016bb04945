# -----------------------------------------------------------------------------
# hold_options.tcl : hold repair options of the layout tool
# -----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN.
# This option keeps it to the ends below the margin, at both levels.
set ::hold_repair_args {-hold_missed_only}
