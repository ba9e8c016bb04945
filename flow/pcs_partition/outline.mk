# -----------------------------------------------------------------------------
# outline.mk : frozen outline of the partition
# -----------------------------------------------------------------------------

# Fixed at RTL freeze (specification, section 12). The floorplan script and
# the floorplan check read these figures, and no netlist moves them.
export DIE_AREA  = 0 0 76.518 159.57
export CORE_AREA = 0.54 0.54 75.978 159.03
