# -----------------------------------------------------------------------------
# top_repair.tcl : top-level repairs held to the design's limits
# -----------------------------------------------------------------------------

# laypnr's repairs sharpen the edges of nets into and over hardened blocks
# against crosstalk, which no Liberty or SDC limit asks for (RSZ-9972). At the
# top this added about 3,500 buffers at global route. The part is kept in the
# database and holds for every later step.
set_signoff_parts -noise_cures 0

# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN.
# At global route it took 781 lane outputs from about +30 ps to +53 ps at FF,
# so hold repair is limited to the ends that miss the margin. hold_cells.tcl
# passes these options to its hold call, in the tree hook and at global route.
set ::hold_repair_args {-hold_missed_only}
