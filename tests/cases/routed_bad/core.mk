export DIE_AREA  = 0 0 3.08 3.08
export CORE_AREA = 0.54 0.54 2.54 2.54
