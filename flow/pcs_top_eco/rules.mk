# -----------------------------------------------------------------------------
# rules.mk : metal-only change on the routed top level
# -----------------------------------------------------------------------------

include tools/eco.mk

ECO           := $(BUILD)/pcs_top_eco
ECO_SRC       := $(ECO)/src
ECO_SYNTH     := $(ECO)/synth
ECO_LAYOUT    := $(ECO)/layout
ECO_PATCH_DIR ?= eco
ECO_PATCHES   ?= $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))

.PHONY: source-eco synth-eco patch-eco

# =============================================================================
# Patched copy of the RTL
# =============================================================================

# rtl/ and tb/ stay as released, so that make still rebuilds the routed base
# top. The patches apply to a fresh copy on every change of a patch or
# source. A change that touches no RTL file leaves nothing to patch, so it
# stops here.
source-eco: $(ECO_SRC)/applied

$(STAMPS)/eco_source.sum: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv)

$(ECO_SRC)/applied: $(STAMPS)/eco_source.sum
	@if [ -z "$(ECO_PATCHES)" ] || ! grep -q '^+++ [^/]*/rtl/' $(ECO_PATCHES); then \
	  echo "eco: no patch in $(ECO_PATCH_DIR)/ changes rtl/, so there is no change to make"; exit 1; fi
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) true
	printf '%s\n' $(ECO_PATCHES) > $@

# =============================================================================
# Synthesis of the patched top
# =============================================================================

# The same script and settings as the base top, with the partitions as
# instances of their slow timing view. This netlist is the reference of the
# change.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(T_RTL))

synth-eco: $(ECO_SYNTH)/pcs_top.v

$(STAMPS)/eco_synth.sum: $(ECO_PATCHES) $(T_RTL) constraints/pcs_top.func.sdc tools/synth.tcl $(SLOW_LIBS)
$(STAMPS)/eco_synth.sum: export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(ECO_SYNTH)/pcs_top.v: private SLOW_LIBS += $(abspath $(P_VIEWS))/pcs_partition_SS.lib
$(ECO_SYNTH)/pcs_top.v: $(STAMPS)/eco_synth.sum $(ECO_SRC)/applied $(KIT_DIR)/macros.mk $(P_VIEWS)/pcs_partition.lef
	$(call synthesize,pcs_top,constraints/pcs_top.func.sdc,$(ECO_SYNTH),$(ECO_RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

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

# The patch report gives each changed register's next-state cone in the
# routed base and in the patched netlist, from which the binding in eco/ is
# written.
$(ECO_LAYOUT)/cones.txt: $(ECO_LAYOUT)/changed.txt $(T_DEF) flow/pcs_top_eco/cones.py
	$(PYTHON) flow/pcs_top_eco/cones.py --changed $< --netlist base $(T_FINAL)/pcs_top.v \
	  --netlist patched $(ECO_SYNTH)/pcs_top.v > $@

patch-eco: $(ECO_LAYOUT)/cones.txt

include flow/pcs_top_eco/layout.mk
include flow/pcs_top_eco/checks.mk

# =============================================================================
# Testbench of the patched copy
# =============================================================================

# The sign-off command runs the patched bench on the patched RTL, every run
# of it. The configuration reads the bump file of the placed base top, so the
# layout comes first.
.PHONY: bench-eco

bench-eco: source-eco
	signoff run signoff/pcs_top_metal_eco.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/eco_function
