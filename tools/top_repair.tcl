# -----------------------------------------------------------------------------
# top_repair.tcl : top-level repairs held to the design's limits
# -----------------------------------------------------------------------------

# laypnr's repairs sharpen the edges of nets into and over hardened blocks
# against crosstalk, which no Liberty or SDC limit asks for (RSZ-9972). At the
# top this added about 3,500 buffers at global route. The part is kept in the
# database and holds for every later step.
set_signoff_parts -noise_cures 0
