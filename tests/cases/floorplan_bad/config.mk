export CORE_AREA             = 0.54 0.54 75.6 158.22
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
