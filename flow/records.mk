# -----------------------------------------------------------------------------
# records.mk : run records from a build's reports
# -----------------------------------------------------------------------------

# Each target reads what a finished sign-off run and the project's checks
# left in BUILD, and fails on a missing report or section. Nothing is
# rebuilt. The files go to RECORDS, from where a run's record takes them.
RECORDS     ?= $(BUILD)/records
RECORD_TOP  ?= pcs_top
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: records excerpts exceptions cell-count drc-windows spares masks digests pictures

records: excerpts exceptions cell-count drc-windows spares masks digests

# =============================================================================
# Sign-off excerpts and the project's own reports
# =============================================================================

excerpts:
	mkdir -p $(RECORDS)
	$(PYTHON) flow/signoff_excerpt.py \
	  --level signoff/pcs_partition.toml $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --level signoff/$(RECORD_TOP).toml $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json \
	  --level signoff/pcs_top_metal_eco.toml $(SIGNOFF_DIR)/pcs_top_metal_eco/report.json \
	  --routed $(P_FINAL)/check_routed.rpt --flat $(T_FINAL)/check_flat.rpt --flat $(ECO_CHECKS)/check_flat.rpt \
	  --ports $(T_REPORTS)/global_route_port_buffers.rpt > $(RECORDS)/excerpts.part
	mv $(RECORDS)/excerpts.part $(RECORDS)/excerpts.txt

# =============================================================================
# Timing exceptions, cell count and DRC windows
# =============================================================================

exceptions:
	$(PYTHON) flow/exceptions_report.py --report $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --sdc constraints/pcs_partition.func.sdc constraints/pcs_partition.shift.sdc \
	  --out $(RECORDS)/exceptions_pcs_partition.txt
	$(PYTHON) flow/exceptions_report.py --report $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json \
	  --sdc constraints/pcs_top.func.sdc constraints/pcs_top.shift.sdc --out $(RECORDS)/exceptions_$(RECORD_TOP).txt

# The block is counted as it is handed off, so the top is the rewired one,
# whose sign-off counts the patched RTL's synthesis.
cell-count:
	$(PYTHON) flow/cell_count.py --partition-report $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --top-report $(SIGNOFF_DIR)/pcs_top_metal_eco/report.json --netlist $(ECO_FINAL)/pcs_top.v \
	  --out $(RECORDS)/cells.txt

drc-windows:
	$(PYTHON) flow/drc_windows.py --report $(SIGNOFF_DIR)/pcs_partition/report.json --def $(P_DEF) \
	  --lef $(CELL_LEFS) --out $(RECORDS)/drc_windows_pcs_partition.txt
	$(PYTHON) flow/drc_windows.py --report $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json --def $(T_DEF) \
	  --lef $(CELL_LEFS) --out $(RECORDS)/drc_windows_$(RECORD_TOP).txt
	$(PYTHON) flow/drc_windows.py --report $(SIGNOFF_DIR)/pcs_top_metal_eco/report.json --def $(ECO_DEF) \
	  --lef $(CELL_LEFS) --out $(RECORDS)/drc_windows_pcs_top_metal_eco.txt

# The spare reports of both levels and of the ECO's top, as the checks wrote
# them
spares: spare-report-partition spare-report-top spare-report-top-eco
	mkdir -p $(RECORDS)
	cp $(PARTITION)/spare_report.rpt $(RECORDS)/spares_pcs_partition.rpt
	cp $(TOP)/spare_report.rpt $(RECORDS)/spares_pcs_top.rpt
	cp $(ECO_CHECKS)/spare_report.rpt $(RECORDS)/spares_pcs_top_metal_eco.rpt

# The layers whose wiring the ECO changed, from both routed tops
masks:
	mkdir -p $(RECORDS)
	$(PYTHON) flow/pcs_top_eco/masks.py --base $(T_DEF) --eco $(ECO_DEF) --tech-lef $(TECH_LEF) \
	  --out $(RECORDS)/masks_pcs_top_metal_eco.txt

# Digests of the partition, the base top and the rewired top, against which
# a later metal-only change checks the base that it rebuilds
digests:
	$(PYTHON) flow/layout_digests.py --level pcs_partition $(P_FINAL)/pcs_partition \
	  --level pcs_top $(T_FINAL)/pcs_top --level pcs_top_metal_eco $(ECO_FINAL)/pcs_top \
	  --out $(RECORDS)/digests.txt

# =============================================================================
# Pictures
# =============================================================================

# The placed and routed pictures of both levels, their spare and worst-path
# pictures and the ECO's rewired spares, drawn into doc/images from the
# layout that the same checkout built.
pictures: image-partition image-top image-routed image-routed-top image-spares-partition image-spares-top \
          image-path-partition image-eco
