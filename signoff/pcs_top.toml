# -----------------------------------------------------------------------------
# pcs_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = ["signoff/pcs_top.limits.toml", "build/pcs_top/bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/pcs_top/synth/pcs_top.v"
def   = "build/pcs_top/final/pcs_top.def"
gds   = "build/pcs_top/final/pcs_top.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_top.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "pcs_partition"
lef  = "build/pcs_partition/views/pcs_partition.lef"
gds  = "build/pcs_partition/final/pcs_partition.gds"
lib  = { slow = "build/pcs_partition/views/pcs_partition_SS.lib", typical = "build/pcs_partition/views/pcs_partition_TT.lib", fast = "build/pcs_partition/views/pcs_partition_FF.lib" }

# =============================================================================
# Port budgets
# =============================================================================
# Scan ports are live in mission mode too (scan_out is a partition's last
# flop). The top's scan pins sit in the west region, while a chain's last
# partition can be 500 um away, so the outside keeps 100 ps.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
