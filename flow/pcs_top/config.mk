# -----------------------------------------------------------------------------
# config.mk : flow settings of the top level
# -----------------------------------------------------------------------------
# BUILD_DIR, KIT_DIR and PROJECT_DIR come from the Makefile at the root.

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME         = pcs_top
export DESIGN_NICKNAME     = pcs_top
export PLATFORM            = asap7

export SDC_FILE            = $(PROJECT_DIR)/constraints/pcs_top.$(FLOW_MODE).sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pcs_top/synth/pcs_top.v

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(BUILD_DIR)/pcs_partition/views/pcs_partition_SS.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(BUILD_DIR)/pcs_partition/views/pcs_partition_FF.lib

export ADDITIONAL_LEFS     = $(BUILD_DIR)/pcs_partition/views/pcs_partition.lef
export ADDITIONAL_LIBS     = $(BUILD_DIR)/pcs_partition/views/pcs_partition_SS.lib
export ADDITIONAL_GDS      = $(BUILD_DIR)/pcs_partition/final/pcs_partition.gds

# The SRAM inside the partition has no layout.
export GDS_ALLOW_EMPTY     = fakeregfile.*

# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins. The HB
# delay cells are barred with them and freed only while hold is repaired
# (hold_cells.tcl), because port buffering and the other repairs took
# HB1xp67 as their smallest buffer. The platform assigns this list later, so
# this one is an override.
XP_CELLS = A F HA HB I M N O X
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS:%=%*xp*_ASAP7*) DFFHQx4*

# =============================================================================
# Floorplan
# =============================================================================

include $(BUILD_DIR)/pcs_top/floorplan.mk

export PLACE_SITE            = asap7sc7p5t
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/pcs_top/place_partitions.tcl
export POST_MACRO_PLACE_TCL  = $(PROJECT_DIR)/flow/pcs_top/regions.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/pcs_top/pdn.tcl

# The partitions are placed by script. The macro placer's halo would cover
# the north band, so it is off, and floorplan.mk sets the row halos.
export MACRO_PLACE_HALO      = 0 0

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export PRE_IO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/pcs_top/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M3 M5 M7

# The repairs' own crosstalk cures are turned off before global placement.
# They buffered nearly every net into the partitions for sharper edges, which
# no limit or timing path asks for. scan_en is freed there for its tree.
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/pcs_top/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pcs_top/band_slices.tcl
export PRE_RESIZE_TCL        = $(PROJECT_DIR)/flow/pcs_top/before_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/pcs_top/spare_clusters.tcl
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Every port starts with a BUFx2, and port_drivers.tcl sizes the MAC outputs
# up before repair.
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_R

# =============================================================================
# Clock tree
# =============================================================================

# clock_trunk.tcl builds clk's trunk, the partition branches and the band
# feeds. The tree builder works on the two band nets and pclk alone, so that
# the hand-built part is not buffered again. TREE_SKEW_ARGS is the layout
# tool's own bound on skew, from tools/flow.mk.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pcs_top/clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/pcs_top/clock_tree_repair.tcl
export CTS_ARGS               = -clk_nets {clock_band_west_net clock_band_east_net pclk} $(TREE_SKEW_ARGS) \
                                -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/pcs_top.$(FLOW_MODE).sdc

export SETUP_SLACK_MARGIN     = 10

# The ends below this margin at 888.9 ps are sped up after the tree by
# threshold swaps alone, which cost no area, so that the top keeps 800 ps
# (specification, section 15). Its own counters had missed it by 4 ps. The
# margin is the 88.9 ps between the two periods: at 60 ps the register
# slices' counters missed 800 ps by 7.8 ps once the layout no longer sized
# the scan-enable paths for the mission period (run 71).
export SETUP_SWAP_MARGIN      = 90

# Hold is repaired on the router's estimate. The ends estimated within 2 ps
# above the margin must each lose less than the margin at extraction, and
# they lost at most 1.4 ps at FF (run 39) and 1.2 ps (run 44).
export HOLD_SLACK_MARGIN      = 5

# =============================================================================
# Routing
# =============================================================================

# The repair after global routing frees the HB cells for hold alone, as the
# tree hook does, and the port buffers are reported once it is done.
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/pcs_top/hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pcs_top/port_buffers.tcl

# =============================================================================
# Finish
# =============================================================================

# The flow's own drop analysis stops on M8 and M9, which the platform gives no
# resistance. Sign-off computes the drop from the bump points instead.
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =

# =============================================================================
# Run
# =============================================================================

export SKIP_REPORT_METRICS   = 1
