# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one hardened level
# -----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the variables of tools/flow.mk in the
# environment.

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first and sets the units, RVT and SLVT follow, the SRAM is last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# DFFHQx4 has no scan twin, scan flops and clock gates are placed by the flow,
# and the x1p and xp sizes crowd the pins.
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# =============================================================================
# Sources and design rules
# =============================================================================

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers are kept by name and store their own value, because sign-off's
# register check pairs them one to one with the RTL and can't follow the
# joins of the free policy (117 equal or complementary registers in the
# partition). Registers that nothing reads still go.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each SLVT twin counts as larger than the stock figure, to hold the SLVT
# share well under its 35% limit.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_register_record -flat     $out_dir/registers.tsv
write_netlist -flat             $out_dir/$top.v
