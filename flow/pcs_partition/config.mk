# -----------------------------------------------------------------------------
# config.mk : flow settings of the hardened partition
# -----------------------------------------------------------------------------
# BUILD_DIR, KIT_DIR and PROJECT_DIR come from the Makefile at the root.

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = pcs_partition
export DESIGN_NICKNAME = pcs_partition
export PLATFORM        = asap7

export SDC_FILE        = $(PROJECT_DIR)/constraints/pcs_partition.$(FLOW_MODE).sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pcs_partition/synth/pcs_partition.v

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(KIT_DIR)/lib/fakeregfile_64x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(KIT_DIR)/lib/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# Scan flops and clock gates are barred because the flow places them itself,
# and DFFHQx4, to which the platform maps flops, because it has no scan twin.
# The platform's own assignment comes later, so this one is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# =============================================================================
# Floorplan
# =============================================================================

include $(PROJECT_DIR)/flow/pcs_partition/outline.mk

export PLACE_SITE          = asap7sc7p5t
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/place_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# =============================================================================
# Placement
# =============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_DIR)/flow/pin_constraints.tcl
export PRE_GLOBAL_PLACE_TCL          = $(PROJECT_DIR)/flow/scan_enable_tree.tcl
export PRE_RESIZE_TCL                = $(PROJECT_DIR)/flow/scan_enable_tree.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M3 M5

# The SRAM clock gates are fixed beside their pins before detailed placement.
# Spare clusters then take free sites after it, so that no placed cell moves
# for them.
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_DIR)/flow/macro_gate_placement.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/pcs_partition/spare_clusters.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/pcs_partition.$(FLOW_MODE).sdc

# The tree is built of SLVT buffers, which take a level out of it and about
# 25 ps off the insertion against LVT at under 1% of the cells.
# TREE_SKEW_ARGS is the layout tool's own bound on skew, from tools/flow.mk.
export CTS_ARGS               = $(TREE_SKEW_ARGS) \
                                -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# =============================================================================
# Timing repair
# =============================================================================

# Hold is repaired on the router's estimate, and only the ends below the
# margin are padded, after the tree and at global route (hold_cells.tcl).
# The ends estimated within 2 ps above the margin must each lose less than
# the margin at extraction. They lost up to 8.8 ps at FF with a 6 ps margin
# (run 43) and 6.1 ps with this one (run 44).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10

# The top takes the partition's 800 ps grade from the minimum period of its
# slow view, which the layout tool's own timing of the extracted partition
# sets. That timing read the CRC cone 14 ps slower than sign-off in run 54
# (865.0 ps), while repair stopped 10 ps above 888.9 ps. The ends below this
# margin at 888.9 ps are therefore sped up after the tree by threshold swaps
# alone (clock_tree_repair.tcl), which cost no area, and no later repair
# changes a threshold (hold_cells.tcl). The margin is the 88.9 ps between the
# two periods: sign-off read the CRC cone 8 to 13 ps faster than the layout's
# estimate after the tree (runs 60 and 63), which leaves that much toward the
# 5 ps that the views' minimum period keeps below 800 ps.
export SETUP_SWAP_MARGIN      = 90

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/pcs_partition/hold_cells.tcl
