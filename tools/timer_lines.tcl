# -----------------------------------------------------------------------------
# timer_lines.tcl : lines of the timer's check_setup report
# -----------------------------------------------------------------------------

# Head line of each list, with the kind of its items
set setup_list_head {^Warning: There (?:are|is) \d+ (.*?)\.?$}

# Kinds that the read-back can excuse
set setup_no_input_delay "missing set_input_delay"
set setup_unconstrained  "unconstrained endpoint"
