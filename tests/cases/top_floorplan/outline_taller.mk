# -----------------------------------------------------------------------------
# outline.mk : frozen outline of the small top case, one micron taller than its layout
# -----------------------------------------------------------------------------

export DIE_AREA       = 0 0 300 101
export CORE_AREA      = 0.54 0.54 299.43 99.36
TOP_PARTITION_ORIGINS = 5 55 105 155 205 255
TOP_PARTITION_BOTTOM  = 5
TOP_WEST_BOTTOM       = 80
