# -----------------------------------------------------------------------------
# spares.mk : spare cell rule, reports and pictures
# -----------------------------------------------------------------------------

# =============================================================================
# Rule
# =============================================================================

# The placement hook and the report read the rule from the environment.
export SPARE_SHARE    = 0.01
export SPARE_DISTANCE = 24

# The top's floorplan check sizes the spare cells from these.
export SPARE_CELL_LEFS = $(CELL_LEFS)

$(STAMPS)/partition_place.sum: flow/pcs_partition/spare_clusters.tcl
$(STAMPS)/top_place.sum: flow/pcs_top/spare_clusters.tcl
$(STAMPS)/partition_place.sum $(STAMPS)/top_place.sum: flow/spare_cells.tcl flow/spare_free_sites.tcl flow/spares.mk

# =============================================================================
# Reports
# =============================================================================

.PHONY: spare-report-partition spare-report-top image-spares-partition image-spares-top

# Each report lists the clusters of one routed level and fails when a cluster
# is incomplete or a cell lies beyond the distance rule.
spare-report-partition: $(P_DEF)
	$(PYTHON) flow/spare_report.py --def $(P_DEF) --lef $(P_LEFS) --level pcs_partition \
	  --out $(PARTITION)/spare_report.rpt

spare-report-top: $(T_DEF)
	$(PYTHON) flow/spare_report.py --def $(T_DEF) --lef $(CELL_LEFS) $(P_VIEWS)/pcs_partition.lef --level pcs_top \
	  --floorplan $(TOP)/floorplan.tcl --out $(TOP)/spare_report.rpt

# =============================================================================
# Pictures
# =============================================================================

# Highlighting works only in the graphical session, which runs under a
# virtual display.
# $(call spare_picture,DEF,LEFS,IMAGE,WIDTH)
define spare_picture
	mkdir -p doc/images
	DEF=$(abspath $(1)) LEFS="$(2)" IMAGE=$(PROJECT_DIR)/doc/images/$(3) WIDTH=$(4) \
	  xvfb-run -a openroad -gui -no_init -no_splash flow/spare_picture.tcl
endef

image-spares-partition: $(P_DEF)
	$(call spare_picture,$(P_DEF),$(P_LEFS),pcs_partition_spares.png,500)

image-spares-top: $(T_DEF)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(T_DEF) > $(TOP)/picture_spares.def
	$(call spare_picture,$(TOP)/picture_spares.def,$(TECH_LEF) $(CELL_LEFS) $(abspath $(P_VIEWS))/pcs_partition.lef,pcs_top_spares.png,2400)
