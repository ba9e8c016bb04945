# -----------------------------------------------------------------------------
# spare_trial.mk : partition with spares inserted after detailed placement
# -----------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/pcs_partition/config.mk

# Global and detailed placement run without the clusters, which then take
# free sites, so the placed logic is that of a build without spares.
export POST_GLOBAL_PLACE_TCL =
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_free_sites.tcl
