# -----------------------------------------------------------------------------
# hold_slack.tcl : hold slack of every endpoint, one corner
# -----------------------------------------------------------------------------

# With SPEF set, the wires are the extracted parasitics of the final layout.
# Without it, the database after global routing is routed globally again
# with the platform's settings, and the wires are the router's estimate, as
# the flow's last repair saw them. The guides that the flow wrote cannot be
# used, because the router estimates no parasitics from a guide file.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DB)

# =============================================================================
# Parasitics
# =============================================================================

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted [file tail $::env(SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set source "router's estimate"
}

# The port budgets count from the mean clock arrival, so the constraints are
# read once the wires are known, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Endpoints
# =============================================================================

set out [open $::env(OUT) w]
puts $out "endpoint\tstart\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  incr count
}
close $out
puts [format "hold slack: %d endpoints, worst %.2f ps, %s" $count [sta::time_sta_ui [sta::worst_slack_cmd min]] $source]
