# -----------------------------------------------------------------------------
# pdn.tcl : top power grid, rails to the M8 and M9 bump mesh
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Bump grid
# =============================================================================

# VDD pads sit at (25 + 50i, 25 + 50j) um and VSS pads half a pitch further
# in both axes, so each rail has a pad every 50 um. M8 and M9 straps of the
# widest size come every seventh of the bump pitch for each net, so that
# every pad row and column still lies on a strap of its own net, and the
# nets stay over the 1 um that long wide straps need between them.
# flow/pcs_top/bumps.py reads the M9 straps under each pad back from the DEF.
set bump_pitch  50.0
set bump_first  25.0
set mesh_width  2.0
set mesh_pitch  [expr {$bump_pitch / 7}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The grid counts a strap's offset from the core edge to the strap's centre.
set mesh_offset_x [expr {$bump_first - [$core xMin] / double($dbu)}]
set mesh_offset_y [expr {$bump_first - [$core yMin] / double($dbu)}]
set mesh_spacing  [expr {$mesh_pitch / 2 - $mesh_width}]

# =============================================================================
# Core grid
# =============================================================================

# Rails and M5 and M6 straps feed the band, the west region, the channels
# and the strips. The partitions block M1 to M6, so these stop at their
# edges. Each 4.32 um of M6 holds one narrow strap of each net, so that the
# band holds both while keeping most of its M6 tracks for the long
# horizontal wires that only it and the south strip can carry. The M5
# straps come every 2.7 um for each net, because the leaf clock buffers in
# the band dropped 2.5% through the rails and via stacks at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 2.000 -pitch 4.32 -offset 0.513

# M7 straps cross the whole die and land on the partitions' M6 pins. Their
# pitch is a 32nd of the partition pitch (about 2.75 um for each net), so
# every partition sees the same straps and every SRAM stack (8.4 um wide) has
# both nets over it. The phase is counted from the first partition's west
# edge.
# Sign-off draws each partition's current along its middle. With M7 at twice
# this pitch and M8 and M9 on the bump pitch, the drop read 8.0% there. The
# south strip lies 45 um from the nearest VSS pad row and read over 4% on
# VSS once the middles were mended, so M8 and M9 are dense as well.
set origins [lsort -real [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] / double($dbu) : [continue]}
}]]
set strap_pitch  [expr {([lindex $origins 1] - [lindex $origins 0]) / 32.0}]
set strap_width  0.544
set strap_offset [expr {fmod([lindex $origins 0] + 2.43 - [$core xMin] / double($dbu), $strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset

# Bump mesh
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {fmod($mesh_offset_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {fmod($mesh_offset_x, $mesh_pitch)}]

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing of the kit's rules, so those connections get their own pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================

# A partition's supply pins are its M6 straps. The core grid's M7 straps
# cross them, and this grid adds only the vias. The halo ends the top's own
# M6 straps 0.3 um short of each partition, because a strap that reaches
# its edge stands too close to the partition's M6 and breaks spacing. The
# rows above and below leave only 0.27 um there.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcs_partition \
  -halo {0.3 0.27 0.3 0.27}

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
