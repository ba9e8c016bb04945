# -----------------------------------------------------------------------------
# spare_clusters.tcl : partition spares and placed report
# -----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/spare_free_sites.tcl
source $::env(PROJECT_DIR)/flow/report_placed.tcl
