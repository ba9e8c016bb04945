# -----------------------------------------------------------------------------
# before_resize.tcl : strips opened, then scan chains stitched
# -----------------------------------------------------------------------------

# The chains are stitched on the final global placement, after the band
# registers have been moved back over their partitions, so that repair
# buffers the scan nets and scan_en with the rest.
source [file join [file dirname [info script]] open_strips.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
