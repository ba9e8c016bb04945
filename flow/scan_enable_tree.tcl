# -----------------------------------------------------------------------------
# scan_enable_tree.tcl : scan_en freed for port buffering and repair
# -----------------------------------------------------------------------------

# The layout reads the mission-mode SDC, which holds scan_en at 0. Under that
# case analysis the port buffering passes scan_en by, and repair splits its
# net for load alone, blind to slew. The case analysis is lifted for the
# step that sources this script, so that scan_en gets a port buffer and a
# tree that meets the slew limits from its pin. The next step reads the SDC
# again.
set scan_port [get_ports scan_en]
unset_case_analysis $scan_port

# Tree before the step
set scan_net [get_nets -of_objects $scan_port]
set loads [get_pins -of_objects $scan_net -filter "direction == input"]
puts "scan_en: case analysis lifted, [llength $loads] pins on the port net"
