# -----------------------------------------------------------------------------
# rules.mk : top level from partition views to placement
# -----------------------------------------------------------------------------

include tools/top.mk

TOP          := $(BUILD)/pcs_top
T_SYNTH      := $(TOP)/synth
T_CONFIG     := flow/pcs_top/config.mk
T_WORK       := $(TOP)/flow
T_RESULTS    := $(T_WORK)/results/asap7/pcs_top/base
T_REPORTS    := $(T_WORK)/reports/asap7/pcs_top/base
T_PLACED     := $(TOP)/pcs_top.placed.def
T_HOOKS      := place_partitions regions pdn pins band_slices open_strips report_placed
T_FLOW_FILES := $(T_CONFIG) $(T_HOOKS:%=flow/pcs_top/%.tcl) constraints/pcs_top.func.sdc

P_VIEWS      := $(PARTITION)/views
P_PLACED_DB  := $(P_RESULTS)/3_place.odb
SRAM_LIB     := $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib
VIEW_LIBS_SS := $(SLOW_LIBS) $(SRAM_LIB)
VIEW_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(SRAM_LIB)
VIEW_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(SRAM_LIB)

.PHONY: views-partition synth-top floorplan-top place-top bumps-top early-top image-top clean-top

# =============================================================================
# Partition views
# =============================================================================

views-partition: $(P_VIEWS)/pcs_partition.lef

$(P_VIEWS)/pcs_partition.views.sdc: constraints/pcs_partition.func.sdc
	mkdir -p $(P_VIEWS)
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, and the slow one also
# writes the abstract.
$(P_VIEWS)/pcs_partition_%.lib: $(P_PLACED) $(P_VIEWS)/pcs_partition.views.sdc flow/pcs_top/partition_views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(abspath $(P_VIEWS)) PARTITION_DB=$(abspath $(P_PLACED_DB)) \
	  VIEW_SDC=$(abspath $(P_VIEWS))/pcs_partition.views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$(VIEW_LIBS_$*)" $(if $(filter SS,$*),VIEW_LEF=$(abspath $(P_VIEWS))/pcs_partition.lef) \
	  $(LAYOUT_SESSION) flow/pcs_top/partition_views.tcl > $(P_VIEWS)/views_$*.log 2>&1 \
	  || (tail -20 $(P_VIEWS)/views_$*.log; exit 1)

$(P_VIEWS)/pcs_partition.lef: $(P_VIEWS)/pcs_partition_SS.lib $(P_VIEWS)/pcs_partition_TT.lib $(P_VIEWS)/pcs_partition_FF.lib
	$(PYTHON) flow/check_withdrawn.py $(P_VIEWS)

# =============================================================================
# Synthesis
# =============================================================================

T_RTL := $(addprefix rtl/,pcs_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv apb_bridge.sv \
           bridge_core.sv regbank_slice.sv mac_retime.sv pcs_top.sv)

synth-top: $(T_SYNTH)/pcs_top.v

# The partitions stay instances of their slow timing view.
$(T_SYNTH)/pcs_top.v: private SLOW_LIBS += $(abspath $(P_VIEWS))/pcs_partition_SS.lib
$(T_SYNTH)/pcs_top.v: $(T_RTL) constraints/pcs_top.func.sdc tools/synth.tcl $(KIT_DIR)/macros.mk \
                      $(P_VIEWS)/pcs_partition.lef
	$(call synthesize,pcs_top,constraints/pcs_top.func.sdc,$(T_SYNTH),$(T_RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

# =============================================================================
# Floorplan and placement
# =============================================================================

floorplan-top: $(TOP)/floorplan.mk

$(TOP)/floorplan.mk: $(T_SYNTH)/pcs_top.v flow/pcs_top/floorplan.py $(P_VIEWS)/pcs_partition.lef $(P_PLACED)
	$(PYTHON) flow/pcs_top/floorplan.py --netlist $< \
	  --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(P_VIEWS)/pcs_partition.lef \
	  --partition-def $(P_PLACED) --out $@ --tcl $(TOP)/floorplan.tcl

place-top: $(T_PLACED)

# The flow takes the netlist and SDC as its own synthesis results and runs
# each step from there.
$(T_PLACED): $(TOP)/floorplan.mk $(T_FLOW_FILES)
	rm -rf $(T_WORK)
	mkdir -p $(T_RESULTS)
	cp $(T_SYNTH)/pcs_top.v $(T_RESULTS)/1_2_yosys.v
	cp constraints/pcs_top.func.sdc $(T_RESULTS)/1_2_yosys.sdc
	$(call ORFS,$(T_CONFIG),$(T_WORK)) do-1_synth do-floorplan do-place > $(TOP)/flow.log 2>&1 \
	  || (tail -40 $(TOP)/flow.log; exit 1)
	cp $(T_RESULTS)/3_place.def $@
	$(PYTHON) flow/check_withdrawn.py $@
	sed -n '/^slow/,/^fast/p;/^band/,/^flat/p' $(T_REPORTS)/global_place_summary.rpt

# =============================================================================
# Bumps, early sign-off and picture
# =============================================================================

bumps-top: $(TOP)/bumps.toml

$(TOP)/bumps.toml: $(T_PLACED) flow/pcs_top/bumps.py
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
