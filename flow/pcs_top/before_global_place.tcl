# -----------------------------------------------------------------------------
# before_global_place.tcl : repair settings and scan_en freed
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_DIR) tools top_repair.tcl]
source [file join [file dirname [info script]] .. scan_enable_tree.tcl]
