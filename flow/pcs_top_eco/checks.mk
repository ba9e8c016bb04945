# -----------------------------------------------------------------------------
# checks.mk : project checks on the rewired top
# -----------------------------------------------------------------------------

# The ECO rewires only the top's own cells, so the checks read the base's
# partitions, placed floorplan and outline, and take the routed top and the
# RTL from the ECO.
ECO_CHECKS := $(ECO)/checks

.PHONY: check-top-eco check-routed-top-eco scan-shift-top-eco reset-bypass-top-eco sim-xprop-eco \
        spare-report-top-eco signoff-checks-eco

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
# Floorplan targets and spare cells
# =============================================================================

# The placed floorplan is the base's, which the ECO keeps, and the SLVT
# share comes from the ECO's routed DEF.
check-routed-top-eco: $(ECO_DEF) $(T_PLACED)
	$(call check_top_floorplan,$(ECO_DEF))

spare-report-top-eco: $(ECO_DEF)
	mkdir -p $(ECO_CHECKS)
	$(PYTHON) flow/spare_report.py --def $(ECO_DEF) --lef $(CELL_LEFS) $(P_VIEWS)/pcs_partition.lef --level pcs_top \
	  --floorplan $(TOP)/floorplan.tcl --out $(ECO_CHECKS)/spare_report.rpt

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
# All checks
# =============================================================================

signoff-checks-eco: check-routed-top-eco check-top-eco spare-report-top-eco scan-shift-top-eco reset-bypass-top-eco \
                    sim-xprop-eco
