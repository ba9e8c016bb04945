# -----------------------------------------------------------------------------
# top.mk : layout tool command for the top-level scripts
# -----------------------------------------------------------------------------

# One batch session of the layout tool on a script of OpenROAD commands
LAYOUT_SESSION = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit
