# -----------------------------------------------------------------------------
# clock_trunk.tcl : clk trunk, partition branches and band feeds
# -----------------------------------------------------------------------------

# clk enters at the southwest corner and runs east along the south strip to
# the tap at the middle of the partition row. From the tap, every partition
# clock pin is reached over 2.5 partition pitches of wire and through the
# same buffers, and two feeds rise to the band in the channels half a pitch
# either side. The tree builder then works on the band feeds and pclk alone,
# so that none of these wires is buffered again.

source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set clock_cell [$db findMaster BUFx12f_ASAP7_75t_SL]
set tap_cell   [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step  66.0
set strip_y     2.70
set rise_stages 3

# =============================================================================
# Clock wires
# =============================================================================

# The tree is routed on M4 to M7, mostly on M6 and M7, whose resistance is
# far below the platform's clock estimate.
set_wire_rc -clock -layer M6

# Each buffer put in here is placed by hand and driven from the given net.
set ::clock_nets {}
proc ::clock_buffer {block master name x y input_net} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_nets $net
  return $net
}

# =============================================================================
# Partition clock pins and channels
# =============================================================================

# A partition's clock pin sits at the middle of its south edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set box [$inst getBBox]
    dict set partitions $index [list [expr {$x / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [$inst findITerm clk]]
  }
}
if {[dict size $partitions] != 6} {
  error "found [dict size $partitions] partitions, expected 6"
}
proc ::pin_x {partitions index} {
  return [lindex [dict get $partitions $index] 0]
}
set middle [expr {([::pin_x $partitions 0] + [::pin_x $partitions 5]) / 2.0}]
set pitch  [expr {[::pin_x $partitions 1] - [::pin_x $partitions 0]}]

# =============================================================================
# Trunk, west to east
# =============================================================================

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks      [$clock_net getITerms]
set start      [expr {[[$clock_port getBBox] xMax] / double($dbu) + 1.0}]

set stages [expr {int(ceil(($middle - $start) / $trunk_step))}]
set net $clock_net
for {set index 0} {$index < $stages} {incr index} {
  set x [expr {$start + $index * ($middle - $start) / $stages}]
  set net [::clock_buffer $block $clock_cell clock_trunk_$index $x $strip_y $net]
}
set tap_net [::clock_buffer $block $tap_cell clock_tap $middle $strip_y $net]

# =============================================================================
# Partition branches
# =============================================================================

# A node under partition 1 (4) feeds one leaf buffer for each of partitions
# 0 to 2 (3 to 5). The leaves of the outer partitions stand under their pins.
# The leaf of the middle partition stands half a pitch towards the row's end
# and reaches its pin over that half pitch, so that each pin is 2.5 pitches
# of wire from the tap.
foreach {side node outer inner direction} {west 1 {0 2} 1 -1 east 4 {3 5} 4 1} {
  set node_net [::clock_buffer $block $clock_cell clock_node_$side [::pin_x $partitions $node] \
    [expr {$strip_y + 1.08}] $tap_net]
  foreach index $outer {
    set leaf_net [::clock_buffer $block $clock_cell clock_leaf_$index [::pin_x $partitions $index] \
      [expr {$strip_y - 1.08}] $node_net]
    set pin [lindex [dict get $partitions $index] 3]
    $pin disconnect
    $pin connect $leaf_net
  }
  set x [expr {[::pin_x $partitions $inner] + $direction * $pitch / 2.0}]
  set leaf_net [::clock_buffer $block $clock_cell clock_leaf_$inner $x [expr {$strip_y - 1.08}] $node_net]
  set pin [lindex [dict get $partitions $inner] 3]
  $pin disconnect
  $pin connect $leaf_net
}

# =============================================================================
# Band feeds
# =============================================================================

# Feeds rise in the channels between partitions 1 and 2 and between 3 and 4,
# half a pitch either side of the tap, and each band node drives the
# registers of its half of the band. The west region joins the west half.
# Repeaters up each channel delay the band by three more stages, so that its
# registers come close to the mean arrival inside the partitions, whose own
# tree adds some 150 ps at SS and 100 ps at FF to their pins.
set band_nets {}
foreach {side west_index east_index} {west 1 2 east 3 4} {
  set x [expr {([lindex [dict get $partitions $west_index] 2] + [lindex [dict get $partitions $east_index] 1]) / 2.0}]
  set bottom [expr {$::floorplan(partition_bottom) + 1.08}]
  set top    [expr {$::floorplan(band_bottom) + 0.54}]
  set feed_net [::clock_buffer $block $clock_cell clock_feed_$side $x $bottom $tap_net]
  for {set stage 1} {$stage <= $rise_stages} {incr stage} {
    set y [expr {$bottom + $stage * ($top - $bottom) / ($rise_stages + 1)}]
    set feed_net [::clock_buffer $block $clock_cell clock_rise_${side}_$stage $x $y $feed_net]
  }
  set band_net [::clock_buffer $block $clock_cell clock_band_$side $x $top $feed_net]
  dict set band_nets $side $band_net
}

set counts {west 0 east 0}
foreach term $sinks {
  if {[[[$term getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$term getAvgXY] found x y
  set side [expr {$x / double($dbu) < $middle ? "west" : "east"}]
  $term disconnect
  $term connect [dict get $band_nets $side]
  dict incr counts $side
}
foreach term [$clock_net getITerms] {
  if {[[$term getInst] getName] ne "clock_trunk_0"} {
    error "[[$term getInst] getName] is still on clk"
  }
}
puts [format "clock: trunk of %d buffers to the tap at x %.1f um, 6 partition pins 2.5 pitches from it" \
  [expr {$stages + 1}] $middle]
puts "clock: band feeds take [dict get $counts west] west and [dict get $counts east] east registers"

global_connect
detailed_placement

# =============================================================================
# Wires and cells held
# =============================================================================

# Every net up to the partition pins and the band nodes gets twice the width
# and spacing of its layers, against resistance and coupling. The cells are
# held, because repair would otherwise size or remove cells put in by hand.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $::clock_nets {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set_dont_touch [$driver getName]
  if {$net ni [dict values $band_nets]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
  }
}
