# -----------------------------------------------------------------------------
# port_drivers.tcl : MAC output buffers sized for the long bus
# -----------------------------------------------------------------------------

# The MAC outputs cross a long bus to the switch core, which the 4 fF load of
# the constraints does not show. Their port buffers are set to BUFx4, the
# drive that the constraints assume for the switch core's own drivers, and
# marked don't-touch so that no later repair sizes them down. Their hold and
# setup slack keep a margin at both corners.
set mac_driver BUFx4_ASAP7_75t_R

set block [ord::get_db_block]
set sized 0
foreach bterm [$block getBTerms] {
  if {![regexp {^mac_(tx_ready|rx_)} [$bterm getName]]} {
    continue
  }
  foreach term [[$bterm getNet] getITerms] {
    if {[[$term getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "MAC output [$bterm getName] is driven by [$inst getName], not by a port buffer"
    }
    replace_cell [$inst getName] $mac_driver
    set_dont_touch [$inst getName]
    incr sized
  }
}
puts "MAC outputs: $sized port buffers set to $mac_driver"
