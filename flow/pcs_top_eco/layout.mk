# -----------------------------------------------------------------------------
# layout.mk : rewired top level from the routed base
# -----------------------------------------------------------------------------

ECO_BINDING := eco/spare_binding.txt
ECO_WORK    := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/pcs_top/base
ECO_FINAL   := $(ECO)/final
ECO_DB      := $(ECO_RESULTS)/6_final.odb
ECO_DEF     := $(ECO_FINAL)/pcs_top.def
T_BASE_DB   := $(T_RESULTS)/6_final.odb

.PHONY: layout-eco signoff-eco

# =============================================================================
# Rewiring and routing
# =============================================================================

layout-eco: $(ECO_DEF)

ECO_LEFS := $(TECH_LEF) $(CELL_LEFS) $(abspath $(P_VIEWS))/pcs_partition.lef

$(STAMPS)/eco_layout.sum: $(ECO_BINDING) $(addprefix flow/pcs_top_eco/,rewire.tcl held_wires.py route_held.tcl metal_eco.tcl) \
                          constraints/pcs_top.func.sdc $(STOCK_FLOW_FILES)
$(STAMPS)/eco_layout.sum: export STAMP_SETTINGS = $(LAYOUT_TOOL_VERSION) $(value LAYOUT_SESSION)

# The patch report comes first, so that a patch which changes no register
# stops the ECO. The base database is then rewired from the binding. A
# scratch layout holds every other wire near the changed nets as a blockage,
# so that the router moves nothing else and keeps to M1 to M3, and the new
# wiring is spliced into the rewired layout. The last session checks the
# wiring and the router's rules on the whole top and times the changed
# paths. The flow's own final stage then writes the netlist, parasitics and
# GDS from it, as it does for the base.
$(ECO_RESULTS)/6_1_fill.odb: $(T_DEF) $(ECO_LAYOUT)/cones.txt $(STAMPS)/eco_layout.sum
	rm -rf $(ECO_WORK) $(ECO_LAYOUT)/*.def
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)
	BASE_DB=$(abspath $(T_BASE_DB)) BINDING=$(PROJECT_DIR)/$(ECO_BINDING) \
	  REWIRED_DB=$(abspath $(ECO_LAYOUT))/rewired.odb REWIRED_DEF=$(abspath $(ECO_LAYOUT))/rewired.def \
	  CHANGED_NETS=$(abspath $(ECO_LAYOUT))/changed_nets.txt \
	  $(LAYOUT_SESSION) flow/pcs_top_eco/rewire.tcl > $(ECO_LAYOUT)/rewire.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/rewire.log; exit 1)
	$(PYTHON) flow/pcs_top_eco/held_wires.py --def $(ECO_LAYOUT)/rewired.def --tech-lef $(TECH_LEF) \
	  --nets $(ECO_LAYOUT)/changed_nets.txt --binding $(ECO_BINDING) --out $(ECO_LAYOUT)/scratch.def
	LEFS="$(ECO_LEFS)" SCRATCH_DEF=$(abspath $(ECO_LAYOUT))/scratch.def \
	  ROUTED_DEF=$(abspath $(ECO_LAYOUT))/scratch_routed.def REPORT_DIR=$(abspath $(ECO_LAYOUT)) \
	  $(LAYOUT_SESSION) flow/pcs_top_eco/route_held.tcl > $(ECO_LAYOUT)/route.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/route.log; exit 1)
	$(PYTHON) flow/pcs_top_eco/held_wires.py --def $(ECO_LAYOUT)/rewired.def --routed $(ECO_LAYOUT)/scratch_routed.def \
	  --nets $(ECO_LAYOUT)/changed_nets.txt --binding $(ECO_BINDING) --out $(ECO_LAYOUT)/spliced.def
	SLOW_LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(abspath $(P_VIEWS))/pcs_partition_SS.lib" \
	  FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(abspath $(P_VIEWS))/pcs_partition_FF.lib" \
	  LEFS="$(ECO_LEFS)" SPLICED_DEF=$(abspath $(ECO_LAYOUT))/spliced.def \
	  CHANGED_NETS=$(abspath $(ECO_LAYOUT))/changed_nets.txt BASE_SDC=$(PROJECT_DIR)/constraints/pcs_top.func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_DIR=$(abspath $(ECO_LAYOUT)) \
	  ECO_DB=$(abspath $@) $(LAYOUT_SESSION) flow/pcs_top_eco/metal_eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || (tail -40 $(ECO_LAYOUT)/eco.log; exit 1)
	cp $(T_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep -E '^(eco|held_wires) ' $(ECO_LAYOUT)/*.log

$(ECO_DEF): $(ECO_RESULTS)/6_1_fill.odb $(P_DEF)
	$(call ORFS,$(T_CONFIG),$(ECO_WORK)) do-6_report do-gds > $(ECO)/final.log 2>&1 \
	  || (tail -40 $(ECO)/final.log; exit 1)
	mkdir -p $(ECO_FINAL)
	$(PYTHON) flow/pcs_top/merged_gds.py --gds $(ECO_RESULTS)/6_final.gds --partition $(P_FINAL)/pcs_partition.gds \
	  --out $(ECO_FINAL)/pcs_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/pcs_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/pcs_top.spef
	cp $(ECO_RESULTS)/6_final.def $@
	$(PYTHON) flow/check_withdrawn.py $(ECO_FINAL)

# =============================================================================
# Sign-off
# =============================================================================

# The levels check reads the partition's report in build/signoff, so make
# signoff runs the partition first. The command reads the patched sources
# and their synthesis too.
signoff-eco: $(ECO_DEF) $(TOP)/bumps.toml $(ECO_SYNTH)/pcs_top.v $(ECO_SRC)/applied
	$(call run_signoff,pcs_top_metal_eco)

# =============================================================================
# Binding check
# =============================================================================

# A binding whose old net is not on its pin must stop the ECO before any
# rewiring.
ECO_BINDING_BAD := tests/cases/eco_binding_bad.txt

.PHONY: check-binding-bad

check-binding-bad: $(T_DEF)
	mkdir -p $(ECO)/binding_bad
	! BASE_DB=$(abspath $(T_BASE_DB)) BINDING=$(PROJECT_DIR)/$(ECO_BINDING_BAD) \
	  REWIRED_DB=$(abspath $(ECO))/binding_bad/rewired.odb REWIRED_DEF=$(abspath $(ECO))/binding_bad/rewired.def \
	  CHANGED_NETS=$(abspath $(ECO))/binding_bad/changed_nets.txt \
	  $(LAYOUT_SESSION) flow/pcs_top_eco/rewire.tcl > $(ECO)/binding_bad/rewire.log 2>&1
	grep -q "_10982_/A2 is on _06521_, the binding expects _01920_" $(ECO)/binding_bad/rewire.log
	test ! -f $(ECO)/binding_bad/rewired.def
	@echo "ECO refused $(ECO_BINDING_BAD)"

# =============================================================================
# Picture
# =============================================================================

.PHONY: image-eco

image-eco: $(ECO_DEF)
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(ECO_DEF) > $(ECO)/picture.def
	DEF=$(abspath $(ECO))/picture.def LEFS="$(ECO_LEFS)" CHANGED_NETS=$(abspath $(ECO_LAYOUT))/changed_nets.txt \
	  IMAGE=$(PROJECT_DIR)/doc/images/pcs_top_metal_eco.png WIDTH=800 \
	  xvfb-run -a openroad -gui -no_init -no_splash flow/pcs_top_eco/picture.tcl > $(ECO)/picture.log 2>&1
	grep 'eco_picture:' $(ECO)/picture.log
