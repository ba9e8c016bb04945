# -----------------------------------------------------------------------------
# scan_enable_trunk.tcl : scan_en trunk along the band to each partition
# -----------------------------------------------------------------------------

# The partitions' scan_en pins lie on their north edges, from about 45 um to
# 490 um east of the west-edge pin. Their timing view gives scan_en no arc,
# so repair sees no path to them and hangs them on the top's own tree
# wherever it reaches. They take a trunk of their own instead, one buffer in
# the band above each pin, chained west to east from the port. The trunk is
# kept out of repair, and its segments stay under the slew limit.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

# =============================================================================
# Root and pins
# =============================================================================

# The trunk starts on the port net beside the port buffer, and the port net
# is kept out of repair too. Behind the port buffer, repair for the top's own
# flops pushes the trunk to the far end of their tree, some 450 ps from the
# pin at SS.
set root [[$block findBTerm scan_en] getNet]

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_partition"} {
    continue
  }
  set term [$inst findITerm scan_en]
  lassign [$term getAvgXY] found x y
  lappend pins [list $x $y $term]
}
if {[llength $pins] != 6} {
  error "found [llength $pins] partition scan_en pins, expected 6"
}
set pins [lsort -integer -index 0 $pins]

# =============================================================================
# Old branches
# =============================================================================

# Each pin leaves the net that repair gave it. A buffer or inverter left
# driving nothing goes, and so on up the tree.
set emptied {}
foreach entry $pins {
  set term [lindex $entry 2]
  lappend emptied [$term getNet]
  $term disconnect
}
set removed 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  lappend emptied [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

# =============================================================================
# Trunk
# =============================================================================

# The buffer stands just north of its pin, and legalization puts it in the
# band's nearest row.
set previous $root
set index 0
foreach entry $pins {
  lassign $entry x y term
  set buffer [odb::dbInst_create $block $trunk_cell scan_en_trunk_$index]
  $buffer setLocation $x [expr {$y + round(0.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous

  set net [odb::dbNet_create $block scan_en_trunk_net_$index]
  [$buffer findITerm Y] connect $net
  $term connect $net
  set previous $net
  incr index
}

# A net that is kept out of repair takes no new pin, so the trunk and the
# port net are marked once the trunk is whole.
set_dont_touch [get_cells scan_en_trunk_*]
set_dont_touch [get_nets scan_en_trunk_net_*]
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
puts "scan_en: trunk of $index buffers to the partitions, $removed old tree cells removed"
