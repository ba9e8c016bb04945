# -----------------------------------------------------------------------------
# partition_views.tcl : abstract and timing view of the partition
# -----------------------------------------------------------------------------

# One corner is loaded in each session. With several corners loaded, the
# fast view takes the slow corner's clock-to-output and hides hold misses at
# the top.

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# =============================================================================
# Placed partition
# =============================================================================

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(PARTITION_DB)

# The SDC has no set_driving_cell lines, because the model would count the
# driver of the clock port into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name pcs_partition_$corner $view_dir/pcs_partition_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
