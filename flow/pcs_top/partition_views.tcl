# -----------------------------------------------------------------------------
# partition_views.tcl : abstract and timing view of the partition
# -----------------------------------------------------------------------------

# One corner is loaded in each session. With several corners loaded, the
# fast view takes the slow corner's clock-to-output and hides hold misses at
# the top.

set view     $::env(VIEW_NAME)
set view_dir $::env(VIEW_DIR)

# =============================================================================
# Routed partition
# =============================================================================

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(PARTITION_DB)

# The SDC has no set_driving_cell lines, because the model would count the
# driver of the clock port into every arc. With the tree built, the port
# budgets count from the registers' mean arrival and the model carries the
# tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARTITION_SPEF)

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name $view $view_dir/$view.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
