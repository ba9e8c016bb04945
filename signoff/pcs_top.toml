# -----------------------------------------------------------------------------
# pcs_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.common.toml", "build/pcs_top/bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/pcs_top/synth/pcs_top.v"
def   = "build/pcs_top/final/pcs_top.def"
gds   = "build/pcs_top/final/pcs_top.gds"
