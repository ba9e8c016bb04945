# -----------------------------------------------------------------------------
# hold_options.tcl : partition hold repair options of the layout tool
# -----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN.
# flow/hold_repair.tcl passes these options to every repair of the
# partition, after the tree and at global route.
set ::hold_repair_args {-hold_missed_only}
