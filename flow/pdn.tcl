# -----------------------------------------------------------------------------
# pdn.tcl : partition power grid, rails to M6 pins
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M1 and M2 rails follow the rows. M5 and M6 straps cross the whole partition,
# and the M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# The rails are only 18 nm wide, so M5 straps every 2.7 um keep each cell
# within 1.35 um of a via stack. At 5.4 um the clock leaf buffers dropped
# 0.54% on VSS.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAM supply pins are M4 bars across the macro. Denser M5 straps over
# each macro land on every bar and join the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.08 0.54 1.08 0.54}

# Sign-off takes each SRAM at about 8 mW, its Liberty power on top of the
# 2 mW with both ports active. Straps every 0.96 um, nine a rail over each
# macro, keep the bars short enough to hold the drop to 0.4% (0.68% at 1.92).
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.24

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
