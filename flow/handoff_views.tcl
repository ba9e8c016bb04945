# -----------------------------------------------------------------------------
# handoff_views.tcl : abstract and timing view of the top level
# -----------------------------------------------------------------------------

# One corner is loaded in each session, so that each view keeps its own
# corner's clock-to-output.

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# =============================================================================
# Routed top with the partitions' views
# =============================================================================

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DESIGN_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name pcs_top_$corner $view_dir/pcs_top_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
