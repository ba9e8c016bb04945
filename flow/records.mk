# -----------------------------------------------------------------------------
# records.mk : run records from a build's reports
# -----------------------------------------------------------------------------

# Each target reads what a finished sign-off run and the project's checks
# left in BUILD, and fails on a missing report or section. Nothing is
# rebuilt. The files go to RECORDS, from where a run's record takes them.
RECORDS     ?= $(BUILD)/records
RECORD_TOP  ?= pcs_top
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: records excerpts exceptions cell-count drc-windows spares digests pictures

records: excerpts exceptions cell-count drc-windows spares digests

# =============================================================================
# Sign-off excerpts and the project's own reports
# =============================================================================

excerpts:
	mkdir -p $(RECORDS)
	$(PYTHON) flow/signoff_excerpt.py \
	  --level signoff/pcs_partition.toml $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --level signoff/$(RECORD_TOP).toml $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json \
	  --routed $(P_FINAL)/check_routed.rpt --flat $(T_FINAL)/check_flat.rpt \
	  --ports $(T_REPORTS)/global_route_port_buffers.rpt > $(RECORDS)/excerpts.part
	mv $(RECORDS)/excerpts.part $(RECORDS)/excerpts.txt

# =============================================================================
# Timing exceptions, cell count and DRC windows
# =============================================================================

exceptions:
	$(PYTHON) flow/exceptions_report.py --report $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --sdc constraints/pcs_partition.func.sdc constraints/pcs_partition.func_1g25.sdc \
	  constraints/pcs_partition.shift.sdc --same func_1g25=func --out $(RECORDS)/exceptions_pcs_partition.txt
	$(PYTHON) flow/exceptions_report.py --report $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json \
	  --sdc constraints/pcs_top.func.sdc constraints/pcs_top.func_1g25.sdc constraints/pcs_top.shift.sdc \
	  --same func_1g25=func --out $(RECORDS)/exceptions_$(RECORD_TOP).txt

cell-count:
	$(PYTHON) flow/cell_count.py --partition-report $(SIGNOFF_DIR)/pcs_partition/report.json \
	  --top-report $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json --netlist $(T_FINAL)/pcs_top.v \
	  --out $(RECORDS)/cells.txt

drc-windows:
	$(PYTHON) flow/drc_windows.py --report $(SIGNOFF_DIR)/pcs_partition/report.json --def $(P_DEF) \
	  --lef $(CELL_LEFS) --out $(RECORDS)/drc_windows_pcs_partition.txt
	$(PYTHON) flow/drc_windows.py --report $(SIGNOFF_DIR)/$(RECORD_TOP)/report.json --def $(T_DEF) \
	  --lef $(CELL_LEFS) --out $(RECORDS)/drc_windows_$(RECORD_TOP).txt

# The spare reports of both levels, as the checks wrote them
spares: spare-report-partition spare-report-top
	mkdir -p $(RECORDS)
	cp $(PARTITION)/spare_report.rpt $(RECORDS)/spares_pcs_partition.rpt
	cp $(TOP)/spare_report.rpt $(RECORDS)/spares_pcs_top.rpt

# Digests of the partition and the top, against which a later metal-only
# change checks the base that it rebuilds
digests:
	$(PYTHON) flow/layout_digests.py --level pcs_partition $(P_FINAL)/pcs_partition \
	  --level pcs_top $(T_FINAL)/pcs_top \
	  --out $(RECORDS)/digests.txt

# =============================================================================
# Pictures
# =============================================================================

# The placed and routed pictures of both levels and their spare and
# worst-path pictures, drawn into doc/images from the layout that the same
# checkout built.
pictures: image-partition image-top image-routed image-routed-top image-spares-partition image-spares-top \
          image-path-partition
