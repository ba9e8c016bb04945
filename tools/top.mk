# -----------------------------------------------------------------------------
# top.mk : layout tool session and timer lines of the top
# -----------------------------------------------------------------------------

# One batch session of the layout tool on a script of OpenROAD commands
LAYOUT_SESSION = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit

# Timer lines of a refused SDC read-back
# $(call SDC_PORT_NOT_FOUND,PORT)
SDC_PORT_NOT_FOUND  = port '$(1)' not found
SDC_UNCONSTRAINED   = unconstrained endpoints
SDC_NO_OUTPUT_DELAY = output ports missing set_output_delay

# The timer's check_setup lines, which the read-back sources
TIMER_LINES := tools/timer_lines.tcl
