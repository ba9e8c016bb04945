# -----------------------------------------------------------------------------
# pcs_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/pcs_top.limits.toml"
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
