# -----------------------------------------------------------------------------
# hold_slack.tcl : hold slack of every endpoint at the fast corner
# -----------------------------------------------------------------------------

# Hooked after global routing in a copy of the flow's step, so the slack is
# read on the wires and cells that the flow's last repair saw. A fresh global
# routing of the saved database does not reproduce them.
set out [open $::env(HOLD_SLACK_OUT) w]
puts $out "endpoint\tstart\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  incr count
}
close $out
puts [format "hold slack: %d endpoints at the fast corner, worst %.2f ps, router's estimate" \
  $count [sta::time_sta_ui [sta::worst_slack_cmd min]]]
