# -----------------------------------------------------------------------------
# layout.mk : patched top layout from the routed base
# -----------------------------------------------------------------------------

include tools/eco.mk

ECO_LAYOUT  := $(ECO)/layout
ECO_WORK    := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/pcs_top/base
ECO_FINAL   := $(ECO)/final
ECO_DEF     := $(ECO_FINAL)/pcs_top.def
T_BASE_DB   := $(T_RESULTS)/6_final.odb

.PHONY: patch-eco layout-eco image-routed-eco

# =============================================================================
# Changed registers
# =============================================================================

# The equivalence checker compares the base and patched netlists register by
# register, and lists every next state that differs.
$(STAMPS)/eco_compare.sum: tools/eco.mk tools/eco_points.py $(SLOW_LIBS)
$(STAMPS)/eco_compare.sum: export STAMP_SETTINGS = $(EQUIVALENCE_VERSION)

$(ECO_LAYOUT)/changed.txt: $(ECO_SYNTH)/pcs_top.v $(T_SYNTH)/pcs_top.v $(STAMPS)/eco_compare.sum
	mkdir -p $(ECO_LAYOUT)
	$(call compare_netlists,pcs_top,$(ECO)/compare,$(T_SYNTH)/pcs_top.v,$(ECO_SYNTH)/pcs_top.v,$@)

# =============================================================================
# Patch
# =============================================================================

# The new cones come from the patched netlist, and the routed base netlist
# gives the nets that they reuse.
patch-eco: $(ECO_LAYOUT)/patch.tcl

$(STAMPS)/eco_patch.sum: flow/pcs_top_eco/eco_patch.py $(SLOW_LIBS)

$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/changed.txt $(T_DEF) $(STAMPS)/eco_patch.sum
	$(PYTHON) flow/pcs_top_eco/eco_patch.py --base $(T_SYNTH)/pcs_top.v --eco $(ECO_SYNTH)/pcs_top.v \
	  --routed $(T_FINAL)/pcs_top.v --lib $(SLOW_LIBS) \
	  --black-box $(P_VIEWS)/pcs_partition_SS.lib $(KIT_DIR)/lib/fakeregfile_64x64.lib \
	  --changed $< --tcl $@ --report $(ECO_LAYOUT)/patch.rpt

# =============================================================================
# Patched layout
# =============================================================================

layout-eco: $(ECO_DEF)

$(STAMPS)/eco_layout.sum: flow/pcs_top_eco/eco.tcl constraints/pcs_top.func.sdc $(STOCK_FLOW_FILES)
$(STAMPS)/eco_layout.sum: export STAMP_SETTINGS = $(LAYOUT_TOOL_VERSION) $(value LAYOUT_SESSION)

# One session patches, places, routes and times the base database. The
# flow's own final stage then writes the views and the GDS from it, as it
# does for the base.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT)/patch.tcl $(T_DEF) $(STAMPS)/eco_layout.sum
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	SLOW_LIB_FILES="$(SLOW_LIBS) $(abspath $(P_VIEWS))/pcs_partition_SS.lib" \
	  FAST_LIB_FILES="$(FAST_LIBS) $(abspath $(P_VIEWS))/pcs_partition_FF.lib" \
	  BASE_DB=$(abspath $(T_BASE_DB)) BASE_SDC=$(PROJECT_DIR)/constraints/pcs_top.func.sdc \
	  BASE_SPEF=$(abspath $(T_FINAL))/pcs_top.spef PATCH=$(abspath $(ECO_LAYOUT))/patch.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  REPORT_DIR=$(abspath $(ECO_LAYOUT)) ECO_DB=$(abspath $@) \
	  $(LAYOUT_SESSION) flow/pcs_top_eco/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || (tail -40 $(ECO_LAYOUT)/eco.log; exit 1)
	cp $(T_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep -E '^eco ' $(ECO_LAYOUT)/eco.log

$(ECO_DEF): $(ECO_RESULTS)/6_1_fill.odb $(P_DEF)
	$(call ORFS,$(T_CONFIG),$(ECO_WORK)) do-6_report do-gds > $(ECO)/final.log 2>&1 \
	  || (tail -40 $(ECO)/final.log; exit 1)
	mkdir -p $(ECO_FINAL)
	$(PYTHON) flow/pcs_top/merged_gds.py --gds $(ECO_RESULTS)/6_final.gds --partition $(P_FINAL)/pcs_partition.gds \
	  --out $(ECO_FINAL)/pcs_top.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/pcs_top.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/pcs_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/pcs_top.spef
	cp $(ECO_RESULTS)/6_final.def $@
	$(PYTHON) flow/check_withdrawn.py $(ECO_FINAL)

# =============================================================================
# Picture
# =============================================================================

# As for the base, the supply wiring is left out so that the signal routes
# show.
image-routed-eco: $(ECO_DEF)
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(ECO_DEF) > $(ECO)/picture_routed.def
	DEF=$(abspath $(ECO))/picture_routed.def IMAGE=$(PROJECT_DIR)/doc/images/pcs_top_eco_routed.png \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(P_VIEWS))/pcs_partition.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/pcs_top/picture.tcl
