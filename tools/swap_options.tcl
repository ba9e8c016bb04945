# -----------------------------------------------------------------------------
# swap_options.tcl : options of the layout tool for the threshold swaps
# -----------------------------------------------------------------------------

# laypnr's setup repair goes by the worst end and stops once that end cannot
# reach the margin, which leaves ends within reach below it. While the
# threshold swaps after the tree run, -close_reachable has the repair close
# every end that swaps can bring to the margin, and hold the worst end.
proc swap_options_on {} {
  set_opt_config -close_reachable 1
}

# The later repairs go by the worst end again.
proc swap_options_off {} {
  set_opt_config -close_reachable 0
}
