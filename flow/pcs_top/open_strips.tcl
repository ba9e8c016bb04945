# -----------------------------------------------------------------------------
# open_strips.tcl : channel and strip blockages made soft
# -----------------------------------------------------------------------------

# Global placement has kept the top's logic in the band and the west region.
# From here on the channels and strips may take repeaters and clock buffers.
# The south strip's density limit is dropped too, because DEF has no soft
# partial blockage and the legalizer takes a partial one as hard around the
# taps.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
    $blockage setMaxDensity 0
    $blockage setSoft
    incr opened
  }
}
puts "open_strips: $opened blockages made soft"
