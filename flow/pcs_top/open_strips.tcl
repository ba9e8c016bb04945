# -----------------------------------------------------------------------------
# open_strips.tcl : channel and strip blockages removed
# -----------------------------------------------------------------------------

# Global placement has kept the top's logic in the band and the west region.
# From here on the channels and strips may take repeaters and clock buffers.
# The blockages are removed rather than made soft, because the legalizer
# treats a soft blockage as hard and pushed the lane port buffers out of the
# south strip, some 10 um from their pins.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "open_strips: $opened blockages removed"
