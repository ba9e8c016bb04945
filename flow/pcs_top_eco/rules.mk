# -----------------------------------------------------------------------------
# rules.mk : functional ECO on the routed top level
# -----------------------------------------------------------------------------

ECO         := $(BUILD)/pcs_top_eco
ECO_SRC     := $(ECO)/src
ECO_SYNTH   := $(ECO)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: source-eco synth-eco

# =============================================================================
# Patched copy of the RTL and testbench
# =============================================================================

# rtl/ and tb/ stay as frozen, so that make still rebuilds the base layout.
# The patches apply to a fresh copy on every change of a patch or source.
source-eco: $(ECO_SRC)/applied

$(STAMPS)/eco_source.sum: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv)

$(ECO_SRC)/applied: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) true
	printf '%s\n' $(ECO_PATCHES) > $@

# =============================================================================
# Synthesis of the patched top
# =============================================================================

# The same script and settings as the base top, with the partitions as
# instances of their slow timing view. This netlist is the ECO's reference.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(T_RTL))

synth-eco: $(ECO_SYNTH)/pcs_top.v

$(STAMPS)/eco_synth.sum: $(ECO_PATCHES) $(T_RTL) constraints/pcs_top.func.sdc tools/synth.tcl $(SLOW_LIBS)
$(STAMPS)/eco_synth.sum: export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(ECO_SYNTH)/pcs_top.v: private SLOW_LIBS += $(abspath $(P_VIEWS))/pcs_partition_SS.lib
$(ECO_SYNTH)/pcs_top.v: $(STAMPS)/eco_synth.sum $(ECO_SRC)/applied $(KIT_DIR)/macros.mk $(P_VIEWS)/pcs_partition.lef
	$(call synthesize,pcs_top,constraints/pcs_top.func.sdc,$(ECO_SYNTH),$(ECO_RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

include flow/pcs_top_eco/layout.mk
include flow/pcs_top_eco/checks.mk

# =============================================================================
# Sign-off of the ECO'd top
# =============================================================================

# The levels check reads the partition's report in build/signoff, so make
# signoff runs the partition first.
.PHONY: signoff-eco

signoff-eco: $(ECO_DEF) $(TOP)/bumps.toml
	$(call run_signoff,pcs_top_eco)
