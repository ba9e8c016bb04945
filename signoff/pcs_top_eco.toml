# -----------------------------------------------------------------------------
# pcs_top_eco.toml : sign-off configuration of the reset-value ECO
# -----------------------------------------------------------------------------
include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.common.toml", "build/pcs_top/bumps.toml",
           "build/pcs_top_eco/layout/frozen.toml"]
design  = "signoff/designs/pcs_top_eco.json"
patience = 3

[files]
synth = "build/pcs_top_eco/synth/pcs_top.v"
def   = "build/pcs_top_eco/final/pcs_top.def"
gds   = "build/pcs_top_eco/final/pcs_top.gds"

# =============================================================================
# Frozen layout and ECO goals
# =============================================================================
# The ECO starts from the base's routed top, whose DEF stands for its
# database. The removed cells' names change with each rebuild of the base,
# so the ECO script writes them, with their reason, to an include of its own.
[frozen]
start = "build/pcs_top/final/pcs_top.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The patch changes the next state of 98 registers (96 port enables and two
# bits of the ID read). Each takes at most one new gate in place of its old
# one, with a few shared terms, so both counts are bound at 98 and some 20%
# more. Each new gate has about six pins, and the router also moves some
# neighbours' wires, so 608 pins and some 60% more bound the nets rerouted.
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "nets_rerouted"
max    = 1000

[[goal]]
figure = "cells_moved"
max    = 0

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
