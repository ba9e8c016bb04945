# -----------------------------------------------------------------------------
# Makefile : PCS build from RTL to the placed partition
# -----------------------------------------------------------------------------

PROJECT_DIR  := $(abspath .)
BUILD        ?= build
KIT_DIR      := $(BUILD)/kit
NUM_CORES    ?= 6
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

include tools/flow.mk

# =============================================================================
# Kit
# =============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := LVT RVT SLVT
LIB_GROUPS   := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS    := $(foreach vt,$(VT_TAGS),$(addprefix $(NLDM)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

RTL          := rtl/pcs_pkg.sv $(filter-out rtl/pcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# =============================================================================
# Partition
# =============================================================================

PARTITION    := $(BUILD)/pcs_partition
P_CONFIG     := flow/pcs_partition/config.mk
P_SYNTH      := $(PARTITION)/synth
P_WORK       := $(PARTITION)/flow
P_RESULTS    := $(P_WORK)/results/asap7/pcs_partition/base
P_PLACED     := $(PARTITION)/pcs_partition.placed.def
P_FLOW_FILES := $(P_CONFIG) $(wildcard flow/*.tcl) constraints/pcs_partition.func.sdc

.PHONY: all setup synth-partition place-partition check-floorplan early-partition \
        eqcheck-partition image-partition clean

all: check-floorplan eqcheck-partition

setup: $(KIT_DIR)/macros.mk

$(KIT_DIR)/macros.mk: flow/setup_kit.py
	$(PYTHON) flow/setup_kit.py --out $(KIT_DIR)

synth-partition: $(P_SYNTH)/pcs_partition.v

$(P_SYNTH)/pcs_partition.v: $(RTL) constraints/pcs_partition.func.sdc tools/synth.tcl $(KIT_DIR)/macros.mk
	$(call synthesize,pcs_partition,constraints/pcs_partition.func.sdc,$(P_SYNTH),$(RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

$(PARTITION)/floorplan.mk: $(P_SYNTH)/pcs_partition.v flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef --out $@

# The flow takes the netlist and SDC as its own synthesis results and runs
# each step from there.
place-partition: $(P_PLACED)

$(P_PLACED): $(PARTITION)/floorplan.mk $(P_FLOW_FILES)
	rm -rf $(P_WORK)
	mkdir -p $(P_RESULTS)
	cp $(P_SYNTH)/pcs_partition.v $(P_RESULTS)/1_2_yosys.v
	cp constraints/pcs_partition.func.sdc $(P_RESULTS)/1_2_yosys.sdc
	$(call ORFS,$(P_CONFIG),$(P_WORK)) do-1_synth do-floorplan do-place > $(PARTITION)/flow.log 2>&1 \
	  || (tail -40 $(PARTITION)/flow.log; exit 1)
	cp $(P_RESULTS)/3_place.def $@
	$(PYTHON) flow/check_withdrawn.py $@ $(P_RESULTS)/1_2_yosys.v

check-floorplan: $(P_PLACED)
	$(PYTHON) flow/check_floorplan.py --def $(P_PLACED) --config $(P_CONFIG) $(PARTITION)/floorplan.mk \
	  --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef --report $(P_WORK)/reports/asap7/pcs_partition/base/placed_summary.rpt \
	  --logs $(P_WORK)/logs/asap7/pcs_partition/base

early-partition: $(P_PLACED)
	signoff run signoff/pcs_partition.toml --early $(P_PLACED)

# The RTL is proved against the synthesized netlist, and that netlist against
# the placed one with its scan chains.
eqcheck-partition: $(P_PLACED)
	$(call equivalence,pcs_partition,$(PARTITION),$(abspath $(RTL)),$(P_SYNTH)/pcs_partition.v)
	$(call equivalence_scan,pcs_partition,$(PARTITION),$(P_SYNTH)/pcs_partition.v,$(P_RESULTS)/3_place.v)

image-partition: $(P_PLACED)
	mkdir -p doc/images
	DEF=$(abspath $(P_PLACED)) IMAGE=$(PROJECT_DIR)/doc/images/pcs_partition_placed.png \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(KIT_DIR))/lef/fakeregfile_64x64.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_image.tcl

clean:
	rm -rf $(PARTITION) $(KIT_DIR)
