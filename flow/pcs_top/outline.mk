# -----------------------------------------------------------------------------
# outline.mk : frozen outline of the top level
# -----------------------------------------------------------------------------

# Fixed at RTL freeze (specification, section 12). The floorplan script and
# the floorplan check read these figures, and no netlist moves them. The
# band runs from 0.27 um above the partition row to the core's top edge, and
# the west region from TOP_WEST_BOTTOM up to the band. The die first
# derived was 529.2 um wide, whose 89,874.04 um2 exceed the frozen 89,874
# um2, so the east strip gives up one site.
export DIE_AREA       = 0 0 529.146 169.83
export CORE_AREA      = 0.54 0.54 528.606 169.29
TOP_PARTITION_ORIGINS = 6.912 95.04 183.168 271.296 359.424 447.552
TOP_PARTITION_BOTTOM  = 5.13
TOP_WEST_BOTTOM       = 132.57
