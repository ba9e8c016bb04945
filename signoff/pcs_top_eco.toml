# -----------------------------------------------------------------------------
# pcs_top_eco.toml : sign-off configuration of the reset-value ECO
# -----------------------------------------------------------------------------
include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.common.toml", "build/pcs_top/bumps.toml"]
design  = "signoff/designs/pcs_top_eco.json"
patience = 3

[files]
synth = "build/pcs_top_eco/synth/pcs_top.v"
def   = "build/pcs_top_eco/final/pcs_top.def"
gds   = "build/pcs_top_eco/final/pcs_top.gds"

# =============================================================================
# Frozen layout and ECO goals
# =============================================================================
# [frozen] and the goals on cells_added, cells_removed, nets_rerouted and
# cells_moved follow the ECO layout script and are set with it.

# =============================================================================
# Faults
# =============================================================================
# Each fault puts one reset value of release 1.1 back into the ECO patch, and
# the build applies the patches to a fresh copy of the sources.
[[fault]]
name  = "eco_port_cfg_enabled"
patch = "tests/cases/eco_port_cfg_enabled.patch"
build = "make source-eco"
fails = "bench"

[[fault]]
name  = "eco_id_version_1"
patch = "tests/cases/eco_id_version_1.patch"
build = "make source-eco"
fails = "bench"
