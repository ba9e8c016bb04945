# -----------------------------------------------------------------------------
# before_resize.tcl : strips, scan chains, scan_en trunk, MAC drivers
# -----------------------------------------------------------------------------

# The chains are stitched on the final global placement, after the band
# registers have been moved back over their partitions, so that repair
# buffers the scan nets with the rest. scan_en is freed for this step's
# repair, and the partitions' scan_en pins move to a trunk of their own.
source [file join [file dirname [info script]] open_strips.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. scan_enable_tree.tcl]
source [file join [file dirname [info script]] scan_enable_trunk.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]
