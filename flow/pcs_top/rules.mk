# -----------------------------------------------------------------------------
# rules.mk : top level from partition views to sign-off
# -----------------------------------------------------------------------------

include tools/top.mk

TOP          := $(BUILD)/pcs_top
T_SYNTH      := $(TOP)/synth
T_CONFIG     := flow/pcs_top/config.mk
T_WORK       := $(TOP)/flow
T_RESULTS    := $(T_WORK)/results/asap7/pcs_top/base
T_REPORTS    := $(T_WORK)/reports/asap7/pcs_top/base
T_PLACED     := $(TOP)/pcs_top.placed.def
T_HOOKS      := place_partitions regions pdn pins before_global_place band_slices open_strips scan_stitch \
                scan_enable_trunk port_drivers before_resize report_placed port_buffers
T_SDC        := constraints/pcs_top.$(FLOW_MODE).sdc
T_SDCS       := $(call mode_sdcs,pcs_top)
T_FLOW_FILES := $(T_CONFIG) $(T_HOOKS:%=flow/pcs_top/%.tcl) flow/scan_swap.tcl flow/scan_enable_tree.tcl \
                $(T_SDCS) tools/top_repair.tcl

P_VIEWS      := $(PARTITION)/views
P_FINAL_DB   := $(P_RESULTS)/6_final.odb
SRAM_LIB     := $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib
VIEW_LIBS_SS := $(SLOW_LIBS) $(SRAM_LIB)
VIEW_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(SRAM_LIB)
VIEW_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(SRAM_LIB)

T_ROUTED     := $(T_RESULTS)/5_route.odb
T_FINAL      := $(TOP)/final
T_FINAL_DB   := $(T_RESULTS)/6_final.odb
T_DEF        := $(T_FINAL)/pcs_top.def
T_ROUTE_FILES := $(T_CONFIG) $(T_SDCS) flow/pcs_top/clock_trunk.tcl \
                 flow/pcs_top/clock_tree_repair.tcl flow/pcs_top/hold_cells.tcl flow/pcs_top/port_buffers.tcl \
                 flow/hold_repair.tcl tools/hold_options.tcl tools/swap_options.tcl

.PHONY: views-partition synth-top floorplan-top place-top bumps-top early-top image-top image-routed-top clean-top \
        route-top final-top signoff-top check-top

# =============================================================================
# Partition views
# =============================================================================

views-partition: $(P_VIEWS)/pcs_partition.lef

$(STAMPS)/partition_views.sum: constraints/pcs_partition.func.sdc constraints/pcs_partition.shift.sdc \
                               flow/pcs_top/partition_views.tcl \
                               $(filter-out $(SRAM_LIB),$(VIEW_LIBS_SS) $(VIEW_LIBS_TT) $(VIEW_LIBS_FF))
$(STAMPS)/partition_views.sum: export STAMP_SETTINGS = $(LAYOUT_TOOL_VERSION) $(value LAYOUT_SESSION)

$(P_VIEWS)/pcs_partition.views.sdc: $(STAMPS)/partition_views.sum
	mkdir -p $(P_VIEWS)
	grep -v '^set_driving_cell' constraints/pcs_partition.func.sdc > $@

$(P_VIEWS)/pcs_partition.shift_views.sdc: $(STAMPS)/partition_views.sum
	mkdir -p $(P_VIEWS)
	grep -v '^set_driving_cell' constraints/pcs_partition.shift.sdc > $@

# $(call partition_view,VIEW,CORNER,SDC)
define partition_view
	VIEW_NAME=$(1) VIEW_DIR=$(abspath $(P_VIEWS)) PARTITION_DB=$(abspath $(P_FINAL_DB)) \
	  PARTITION_SPEF=$(abspath $(P_FINAL))/pcs_partition.spef VIEW_SDC=$(abspath $(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$(VIEW_LIBS_$(2))" $(if $(filter pcs_partition_SS,$(1)),VIEW_LEF=$(abspath $(P_VIEWS))/pcs_partition.lef) \
	  $(LAYOUT_SESSION) flow/pcs_top/partition_views.tcl > $(P_VIEWS)/views_$(1).log 2>&1 \
	  || (tail -20 $(P_VIEWS)/views_$(1).log; exit 1)
endef

# Each corner is written from the routed partition in a session of its own,
# and the mission-mode slow one also writes the abstract. Sign-off picks a
# block's views by corner, so both speed grades read the views of the func
# SDC, whatever the flow's mode.
$(P_VIEWS)/pcs_partition_%.lib: $(P_DEF) $(P_VIEWS)/pcs_partition.views.sdc $(STAMPS)/partition_views.sum
	$(call partition_view,pcs_partition_$*,$*,$(P_VIEWS)/pcs_partition.views.sdc)

# The shift-mode views carry the arcs of scan_en and of the paths into SI,
# which the mission mode's case analysis removes. The top's sign-off times
# its shift mode with them.
$(P_VIEWS)/pcs_partition_shift_%.lib: $(P_DEF) $(P_VIEWS)/pcs_partition.shift_views.sdc $(STAMPS)/partition_views.sum
	$(call partition_view,pcs_partition_shift_$*,$*,$(P_VIEWS)/pcs_partition.shift_views.sdc)

# The slow session writes the abstract before the other corners, so it is
# touched once all views have passed the check.
P_VIEW_LIBS := $(addprefix $(P_VIEWS)/,pcs_partition_SS.lib pcs_partition_TT.lib pcs_partition_FF.lib \
                 pcs_partition_shift_SS.lib pcs_partition_shift_FF.lib)

$(P_VIEWS)/pcs_partition.lef: $(P_VIEW_LIBS)
	$(PYTHON) flow/check_withdrawn.py $(P_VIEWS)
	touch $@

# =============================================================================
# Synthesis
# =============================================================================

T_RTL := $(addprefix rtl/,pcs_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv apb_bridge.sv \
           bridge_core.sv regbank_slice.sv mac_retime.sv pcs_top.sv)

synth-top: $(T_SYNTH)/pcs_top.v

$(STAMPS)/top_synth.sum: $(T_RTL) $(T_SDCS) tools/synth.tcl $(SLOW_LIBS)
$(STAMPS)/top_synth.sum: export STAMP_SETTINGS = $(SYNTH_SETTINGS)

# The partitions stay instances of their slow timing view.
$(T_SYNTH)/pcs_top.v: private SLOW_LIBS += $(abspath $(P_VIEWS))/pcs_partition_SS.lib
$(T_SYNTH)/pcs_top.v: $(STAMPS)/top_synth.sum $(KIT_DIR)/macros.mk $(P_VIEWS)/pcs_partition.lef
	$(call synthesize,pcs_top,$(T_SDC),$(T_SYNTH),$(T_RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

# =============================================================================
# Floorplan and placement
# =============================================================================

floorplan-top: $(TOP)/floorplan.mk

# The outline is frozen. The script lays the band, west region and partition
# row out in it, reports the netlist's utilization there, and fails when the
# netlist no longer fits.
T_OUTLINE    ?= flow/pcs_top/outline.mk

$(STAMPS)/top_floorplan.sum: flow/pcs_top/floorplan.py $(T_OUTLINE) $(CELL_LEFS)

$(TOP)/floorplan.mk: $(T_SYNTH)/pcs_top.v $(STAMPS)/top_floorplan.sum $(P_VIEWS)/pcs_partition.lef $(P_DEF)
	$(PYTHON) flow/pcs_top/floorplan.py --netlist $< \
	  --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(P_VIEWS)/pcs_partition.lef \
	  --partition-def $(P_DEF) --outline $(T_OUTLINE) --out $@ --tcl $(TOP)/floorplan.tcl

place-top: $(T_PLACED)

$(STAMPS)/top_place.sum: $(T_FLOW_FILES) $(STOCK_FLOW_FILES)
$(STAMPS)/top_place.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS)

# The flow takes the netlist and SDC as its own synthesis results and runs
# each step from there.
$(T_PLACED): $(TOP)/floorplan.mk $(STAMPS)/top_place.sum
	rm -rf $(T_WORK)
	mkdir -p $(T_RESULTS)
	cp $(T_SYNTH)/pcs_top.v $(T_RESULTS)/1_2_yosys.v
	cp $(T_SDC) $(T_RESULTS)/1_2_yosys.sdc
	$(if $(filter-out func,$(FLOW_MODE)),cp constraints/pcs_top.func.sdc $(T_RESULTS)/)
	$(call ORFS,$(T_CONFIG),$(T_WORK)) do-1_synth do-floorplan do-place > $(TOP)/flow.log 2>&1 \
	  || (tail -40 $(TOP)/flow.log; exit 1)
	cp $(T_RESULTS)/3_place.def $@
	$(PYTHON) flow/check_withdrawn.py $@
	sed -n '/^slow/,/^fast/p;/^band/,/^flat/p' $(T_REPORTS)/global_place_summary.rpt

# =============================================================================
# Clock tree, routing and final layout
# =============================================================================

route-top: $(T_ROUTED)

$(STAMPS)/top_route.sum: $(T_ROUTE_FILES) $(STOCK_FLOW_FILES)
$(STAMPS)/top_route.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS) $(TOP_TREE)

$(T_ROUTED): $(T_PLACED) $(STAMPS)/top_route.sum
	$(call ORFS,$(T_CONFIG),$(T_WORK)) $(TOP_TREE) do-cts do-route > $(TOP)/route.log 2>&1 \
	  || (tail -40 $(TOP)/route.log; exit 1)
	grep -E '^clock:|$(TOP_ROUTE_LINES)' $(TOP)/route.log | tail -12
	cat $(T_REPORTS)/global_route_port_buffers.rpt
	grep '^hold repair:' $(TOP)/route.log
	test "$$(grep -c '^hold repair: [0-9]* hold buffers' $(TOP)/route.log)" -eq 2

final-top: $(T_DEF)

$(STAMPS)/top_final.sum: flow/pcs_top/merged_gds.py $(T_CONFIG) $(STOCK_FLOW_FILES)
$(STAMPS)/top_final.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS)

# The partitions' layout is merged into the top's GDS, and the cells that
# both levels define are drawn once again. The flow's 6_final.sdc is left in
# the flow folder, because the tree hook's edits in memory make it match
# neither mode. Timing and the hand-off read the constraints of each mode.
$(T_DEF): $(T_ROUTED) $(P_DEF) $(STAMPS)/top_final.sum
	$(call ORFS,$(T_CONFIG),$(T_WORK)) do-finish do-gds > $(TOP)/final.log 2>&1 \
	  || (tail -40 $(TOP)/final.log; exit 1)
	mkdir -p $(T_FINAL)
	$(PYTHON) flow/pcs_top/merged_gds.py --gds $(T_RESULTS)/6_final.gds --partition $(P_FINAL)/pcs_partition.gds \
	  --out $(T_FINAL)/pcs_top.gds
	cp $(T_RESULTS)/6_final.v $(T_FINAL)/pcs_top.v
	cp $(T_RESULTS)/6_final.spef $(T_FINAL)/pcs_top.spef
	cp $(T_RESULTS)/6_final.def $@
	$(PYTHON) flow/check_withdrawn.py $(T_FINAL)

# =============================================================================
# Flat timing, clock insertion and skew across the levels
# =============================================================================

# Each mode and corner is timed in a session of its own, from both levels'
# routed netlists and parasitics. The mission mode also lists the clock
# arrival at every flop and SRAM clock pin. The top's netlist and SPEF come
# from FINAL_DIR, and the tables go beside the target. The mission mode is
# the flow's.
T_FLAT_NAMES := $(foreach mode,$(FLOW_MODE) shift,$(foreach corner,slow fast,flat_$(mode)_$(corner).tsv))
T_FLAT       := $(addprefix $(T_FINAL)/,$(T_FLAT_NAMES))
flat_corner   = $(lastword $(subst _, ,$(1)))
flat_mode     = $(patsubst %_$(call flat_corner,$(1)),%,$(1))
FLAT_SOURCES := $(P_DEF) $(T_SDCS) constraints/pcs_top.shift.sdc flow/pcs_top/flat_timing.tcl

# $(call flat_timing,MODE_CORNER,FINAL_DIR)
define flat_timing
	MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) \
	  LIBS="$(CORNER_LIBS_$(call flat_corner,$(1))) $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib" \
	  TOP_NETLIST=$(abspath $(2))/pcs_top.v TOP_SPEF=$(abspath $(2))/pcs_top.spef \
	  PARTITION_NETLIST=$(abspath $(P_RESULTS))/6_final.v PARTITION_SPEF=$(abspath $(P_FINAL))/pcs_partition.spef \
	  SDC=$(PROJECT_DIR)/constraints/pcs_top.$(call flat_mode,$(1)).sdc OUT_SLACK=$(abspath $@) \
	  $(if $(filter $(FLOW_MODE),$(call flat_mode,$(1))),OUT_ARRIVALS=$(abspath $(@D))/arrivals_$(call flat_corner,$(1)).tsv) \
	  $(LAYOUT_SESSION) flow/pcs_top/flat_timing.tcl > $(@D)/flat_$(1).log 2>&1 \
	  || (tail -20 $(@D)/flat_$(1).log; exit 1)
endef

# $(call check_flat,OUT_DIR)
define check_flat
	$(PYTHON) flow/pcs_top/check_flat.py --slack $(addprefix $(1)/,$(T_FLAT_NAMES)) \
	  --arrivals $(1)/arrivals_slow.tsv $(1)/arrivals_fast.tsv --report $(1)/check_flat.rpt
endef

$(T_FINAL)/flat_%.tsv: $(T_DEF) $(FLAT_SOURCES)
	$(call flat_timing,$*,$(T_FINAL))

check-top: $(T_FLAT) flow/pcs_top/check_flat.py
	$(call check_flat,$(T_FINAL))

# The top's levels check reads the partition's report in build/signoff, so
# make signoff runs the partition first. Run alone, this target takes that
# report as it stands, and the command fails the check when the report is
# missing or does not match the partition's GDS and RTL.
signoff-top: $(T_DEF) $(TOP)/bumps.toml
	$(call run_signoff,pcs_top)

# =============================================================================
# Hold margin of both levels
# =============================================================================

# The hold slack that the flow's last repair saw, on the router's estimate,
# is set against sign-off's extracted slack at FF, end by end. The flow's
# global routing step runs again in a copy from the saved tree database, with
# the slack table hooked after it, and must write the same database as the
# build did. MARGIN_BUILD names a build folder, and MARGIN_SIGNOFF the folder
# that holds each level's sign-off run under the level's name, by default
# the whole run's folder of that build. The report fails a level unless its
# ends estimated within 2 ps above its HOLD_SLACK_MARGIN were all compared
# and each lost less than the margin.
MARGIN_BUILD   ?= $(BUILD)
MARGIN_SIGNOFF ?= $(MARGIN_BUILD)/signoff
MARGIN_OUT     ?= $(BUILD)/hold_margin

# $(call hold_margin,LEVEL,CONFIG)
define hold_margin
	rm -rf $(MARGIN_OUT)/$(1)
	mkdir -p $(MARGIN_OUT)/$(1)/flow/results/asap7/$(1)/base
	cp $(addprefix $(MARGIN_BUILD)/$(1)/flow/results/asap7/$(1)/base/,4_cts.odb 4_cts.sdc) \
	  $(MARGIN_OUT)/$(1)/flow/results/asap7/$(1)/base/
	printf '%s\n' 'include $(abspath $(2))' 'export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hold_slack.tcl' \
	  'export HOLD_SLACK_OUT = $(abspath $(MARGIN_OUT))/$(1)_estimate_ff.tsv' > $(MARGIN_OUT)/$(1)/config.mk
	$(call ORFS,$(MARGIN_OUT)/$(1)/config.mk,$(MARGIN_OUT)/$(1)/flow) \
	  BUILD_DIR=$(abspath $(MARGIN_BUILD)) KIT_DIR=$(abspath $(MARGIN_BUILD))/kit do-5_1_grt \
	  > $(MARGIN_OUT)/$(1)_estimate_ff.log 2>&1 || (tail -20 $(MARGIN_OUT)/$(1)_estimate_ff.log; exit 1)
	cmp $(MARGIN_OUT)/$(1)/flow/results/asap7/$(1)/base/5_1_grt.odb $(MARGIN_BUILD)/$(1)/flow/results/asap7/$(1)/base/5_1_grt.odb
	$(PYTHON) flow/hold_margin.py --estimate $(MARGIN_OUT)/$(1)_estimate_ff.tsv \
	  --extracted $(MARGIN_SIGNOFF)/$(1)/timing/func/FF/sta.tsv --config $(2) --report $(MARGIN_OUT)/$(1)_margin.rpt
endef

.PHONY: hold-margin
hold-margin:
	$(call hold_margin,pcs_partition,$(P_CONFIG))
	$(call hold_margin,pcs_top,$(T_CONFIG))

# =============================================================================
# Port buffer check on a small case
# =============================================================================

# The check that the layout hooks run on every stage, here on a small layout
# whose faults must stop it.
PORT_CASE ?= tests/cases/port_buffers_bad

.PHONY: check-ports-case
check-ports-case:
	mkdir -p $(TOP)/port_buffers_case
	REPORTS_DIR=$(abspath $(TOP))/port_buffers_case PROJECT_DIR=$(PROJECT_DIR) LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  $(LAYOUT_SESSION) $(PORT_CASE)/session.tcl

# =============================================================================
# Lane feed-throughs
# =============================================================================

# Setup at SS and hold at FF of every lane path through the top, each in a
# session of its own, on the routed top with its extracted parasitics and the
# partitions as their timing views. LANE_FINAL names the final folder of
# another routed top, such as an earlier release's, and LANE_OUT the folder
# for its tables.
LANE_FINAL ?= $(T_FINAL)
LANE_OUT   ?= $(T_FINAL)
LANE_VIEW_slow := SS
LANE_VIEW_fast := FF

# $(call lane_timing,CORNER,FINAL_DIR)
define lane_timing
	mkdir -p $(@D)
	CORNER=$(1) LIBS="$(CORNER_LIBS_$(1)) $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib \
	    $(abspath $(P_VIEWS))/pcs_partition_$(LANE_VIEW_$(1)).lib" \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(KIT_DIR))/lef/fakeregfile_64x64.lef $(abspath $(P_VIEWS))/pcs_partition.lef" \
	  DEF=$(abspath $(2))/pcs_top.def SPEF=$(abspath $(2))/pcs_top.spef SDC=$(PROJECT_DIR)/$(T_SDC) \
	  OUT=$(abspath $@) OUT_REPORT=$(abspath $(basename $@)).rpt \
	  $(LAYOUT_SESSION) flow/pcs_top/lane_feedthrough.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)
	cat $(basename $@).rpt
endef

.PHONY: lane-top
lane-top: $(LANE_OUT)/lane_slow.tsv $(LANE_OUT)/lane_fast.tsv

$(LANE_OUT)/lane_%.tsv: $(LANE_FINAL)/pcs_top.def $(P_VIEWS)/pcs_partition.lef $(T_SDCS) \
                        flow/pcs_top/lane_feedthrough.tcl
	$(call lane_timing,$*,$(LANE_FINAL))

# =============================================================================
# Bumps, early sign-off and picture
# =============================================================================

bumps-top: $(TOP)/bumps.toml

$(STAMPS)/top_bumps.sum: flow/pcs_top/bumps.py

$(TOP)/bumps.toml: $(T_PLACED) $(STAMPS)/top_bumps.sum
	$(PYTHON) flow/pcs_top/bumps.py --def $< --out $@

early-top: $(T_PLACED)
	signoff run signoff/pcs_top.toml --early $(T_PLACED)

# The picture leaves out the supply wiring, which would hide the cells.
image-top: $(T_PLACED)
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(T_PLACED) > $(TOP)/picture.def
	DEF=$(abspath $(TOP))/picture.def IMAGE=$(PROJECT_DIR)/doc/images/pcs_top_placed.png \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(P_VIEWS))/pcs_partition.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/pcs_top/picture.tcl

clean-top:
	rm -rf $(TOP) $(P_VIEWS)

# The routed top without its supply wiring, so that the signal routes over
# the band and the strips show
image-routed-top: $(T_DEF)
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(T_DEF) > $(TOP)/picture_routed.def
	DEF=$(abspath $(TOP))/picture_routed.def IMAGE=$(PROJECT_DIR)/doc/images/pcs_top_routed.png \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(P_VIEWS))/pcs_partition.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/pcs_top/picture.tcl
