# -----------------------------------------------------------------------------
# port_drivers.tcl : port buffers set to their named cells and held
# -----------------------------------------------------------------------------

# The MAC outputs cross a long bus to the switch core, which the 4 fF load of
# the constraints does not show. Their port buffers are set to BUFx4, the
# drive that the constraints assume for the switch core's own drivers. Every
# other port keeps the cell that port buffering named.
set mac_driver BUFx4_ASAP7_75t_R
regexp {\-buffer_cell\s+(\S+)} $::env(BUFFER_PORTS_ARGS) -> port_cell

# Every port buffer and its port net are marked don't-touch here, ahead of
# the first repair, and stay so to the end. Timing-driven global placement
# had already sized some lane inputs up to BUFx3, and hold repair had turned
# lane, MAC and APB port buffers into HB cells, or put HB cells on the port
# net ahead of a held buffer. Repairs now add their cells behind the buffer.
# Clocks have no port buffer, and the scan_en trunk shares the port net with
# the port buffer.
set unbuffered_ports {clk pclk}

# The later stages lose the flow's placement settings, so the named cells go
# into the database for port_buffers.tcl.
set block [ord::get_db_block]
odb::dbStringProperty_create $block port_buffer_cell $port_cell
odb::dbStringProperty_create $block mac_output_buffer_cell $mac_driver

# test_mode port buffer
# Port buffering passed test_mode by, because the constraints hold it by case
# analysis, so it gets its buffer here, at the port on the core's edge.
set port [$block findBTerm test_mode]
set port_net [$port getNet]
set loads [lmap term [$port_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] test_mode_input]
set box [$port getBBox]
$buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
$buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block test_mode_input_net]
foreach term $loads {
  $term disconnect
  $term connect $buffered_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net

# Timing-driven global placement may rebuild a port's buffer as a pair of
# inverters (its rebuffer cells), or leave the port net with several loads.
# Such a port gets a new buffer of its named cell at the pin, ahead of what
# placement left, so that every port still starts at one held buffer.
proc ::insert_port_buffer {bterm terms cell} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$label]
  set inner_net [odb::dbNet_create $block port_buffer_${label}_net]
  foreach term $terms {
    $term disconnect
    $term connect $inner_net
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set held 0
set resized 0
set inserted 0
set unused 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports} {
    continue
  }
  set net [$bterm getNet]
  set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  set terms {}
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq $wanted && ![string match scan_en_trunk_* [[$term getInst] getName]]} {
        lappend terms $term
      }
    }
  }
  if {[llength $terms] == 0} {
    incr unused
    continue
  }

  set cell [expr {[regexp {^mac_(tx_ready|rx_)} $name] ? $mac_driver : $port_cell}]
  set inst [[lindex $terms 0] getInst]
  set master [[$inst getMaster] getName]
  if {[llength $terms] > 1 || ![string match BUF* $master]} {
    set inst [::insert_port_buffer $bterm $terms $cell]
    set net [$bterm getNet]
    set master $cell
    incr inserted
  }

  if {$master ne $cell} {
    replace_cell [$inst getName] $cell
    incr resized
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr held
}
puts "port buffers: $held held don't-touch, $resized set back to their named cell, $inserted inserted ahead of placement's rebuffering, $unused ports unused"
