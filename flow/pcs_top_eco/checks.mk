# -----------------------------------------------------------------------------
# checks.mk : project checks on the ECO'd top
# -----------------------------------------------------------------------------

# The ECO touches only the top's own logic, so the checks read the base's
# partitions, placed floorplan and outline, and take the routed top and the
# RTL from the ECO.
ECO_FINAL  ?= $(ECO)/final
ECO_DB     ?= $(ECO_FINAL)/pcs_top.odb
ECO_DEF    ?= $(ECO_FINAL)/pcs_top.def
ECO_CHECKS := $(ECO)/checks

.PHONY: check-top-eco check-routed-top-eco scan-shift-top-eco reset-bypass-top-eco sim-xprop-eco equiv-eco \
        signoff-checks-eco

# =============================================================================
# Flat timing, clock insertion and skew
# =============================================================================

ECO_FLAT := $(addprefix $(ECO_CHECKS)/,$(T_FLAT_NAMES))

$(ECO_CHECKS)/flat_%.tsv: $(ECO_DEF) $(FLAT_SOURCES)
	mkdir -p $(@D)
	$(call flat_timing,$*,$(ECO_FINAL))

check-top-eco: $(ECO_FLAT) flow/pcs_top/check_flat.py
	$(call check_flat,$(ECO_CHECKS))

# =============================================================================
# Floorplan targets
# =============================================================================

# The placed floorplan is judged from the base's placed DEF, which the ECO
# keeps, and the SLVT share from the ECO's routed DEF.
check-routed-top-eco: $(ECO_DEF) $(T_PLACED)
	$(call check_top_floorplan,$(ECO_DEF))

# =============================================================================
# Simulations
# =============================================================================

# Each runs the base's own target again, on the ECO's netlist or patched
# sources, with its results in the ECO's folder.
scan-shift-top-eco: $(ECO_DEF)
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP=$(ECO_FINAL)/pcs_top.v SCAN_DIR=$(ECO_CHECKS)/scan

reset-bypass-top-eco: $(ECO_DEF)
	$(MAKE) --no-print-directory reset-bypass-top SCAN_TOP=$(ECO_FINAL)/pcs_top.v RESET_DIR=$(ECO_CHECKS)/reset_bypass

sim-xprop-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim-xprop RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb SIM_DIR=$(ECO_CHECKS)/bench

# =============================================================================
# Equivalence
# =============================================================================

# The routed netlist is proved against the patched RTL in one step. The
# synthesized netlist gives the proof its hints, and the partitions are
# black boxes of their slow view.
equiv-eco: private EQ_LIBS   += $(abspath $(P_VIEWS))/pcs_partition_SS.lib
equiv-eco: private EQ_CLOCKS  = clk pclk
equiv-eco: $(ECO_SYNTH)/pcs_top.v $(ECO_DEF)
	$(call equivalence,pcs_top,$(ECO),$(abspath $(ECO_RTL)),$(ECO_FINAL)/pcs_top.v,scan)

# =============================================================================
# All checks
# =============================================================================

signoff-checks-eco: check-routed-top-eco check-top-eco scan-shift-top-eco reset-bypass-top-eco sim-xprop-eco equiv-eco
