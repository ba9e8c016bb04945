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
# in both axes, so each rail has a pad every 50 um. The M8 and M9 straps are
# centred on the pad rows and columns. flow/pcs_top/bumps.py reads the same
# grid back from the DEF.
set bump_pitch  50.0
set bump_first  25.0
set mesh_width  1.6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The grid counts a strap's offset from the core edge to the strap's centre.
set mesh_offset_x [expr {$bump_first - [$core xMin] / double($dbu)}]
set mesh_offset_y [expr {$bump_first - [$core yMin] / double($dbu)}]
set mesh_spacing  [expr {$bump_pitch / 2 - $mesh_width}]

# =============================================================================
# Core grid
# =============================================================================

# Rails and M5 and M6 straps feed the band, the west region, the channels
# and the strips. The partitions block M1 to M6, so these stop at their
# edges. M6 straps come every 2.16 um, so that the band holds both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.513

# M7 straps cross the whole die and land on the partitions' M6 pins. Their
# pitch is a sixteenth of the partition pitch (about 5.5 um for each net), so
# every partition sees the same straps and every SRAM stack (8.4 um wide) has
# both nets over it. The phase keeps each strap at least 0.6 um off the ends
# of the partitions' M6 pins, where a partial overlap would get no via.
set origins [lsort -real [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] / double($dbu) : [continue]}
}]]
set strap_pitch  [expr {([lindex $origins 1] - [lindex $origins 0]) / 16.0}]
set strap_width  0.544
set strap_offset [expr {fmod([lindex $origins 0] + 2.43 - [$core xMin] / double($dbu), $strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset

# Bump mesh
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $bump_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $bump_pitch -offset $mesh_offset_x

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
# cross them, and this grid adds only the vias.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcs_partition

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
