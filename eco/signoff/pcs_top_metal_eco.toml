# -----------------------------------------------------------------------------
# pcs_top_metal_eco.toml : sign-off configuration of the metal-only ECO
# -----------------------------------------------------------------------------
include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.common.toml", "build/pcs_top/bumps.toml"]
design  = "signoff/designs/pcs_top_metal_eco.json"
patience = 3

[files]
synth = "build/pcs_top_eco/synth/pcs_top.v"
def   = "build/pcs_top_eco/final/pcs_top.def"
gds   = "build/pcs_top_eco/final/pcs_top.gds"

# =============================================================================
# Frozen layout
# =============================================================================
# The ECO starts from release 1.3's routed top, which make rebuilds from the
# committed sources, and rewires placed cells alone. Its new wires lie on M1
# to M3 and their vias, so V0 and every layer from V3 up keep release 1.3's
# masks.
[frozen]
start  = "build/pcs_top/final/pcs_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change of release 1.4 on the base layers of release 1.3"

# =============================================================================
# ECO goals
# =============================================================================
# No cell is added, removed, moved or resized. The bound on rerouted nets
# follows the rule of the specification, section 14.2: three times the nets
# whose pins the binding in eco/ changes. That binding changes 10 nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30

# =============================================================================
# Faults
# =============================================================================
# Each fault puts one behaviour of release 1.3 back into the ECO's RTL patch,
# and the build applies the patches to a fresh copy of the sources.
[[fault]]
name  = "eco_id_version_2"
patch = "tests/cases/eco_id_version_2.patch"
build = "make source-eco"
fails = "bench"

[[fault]]
name  = "eco_id_write_ok"
patch = "tests/cases/eco_id_write_ok.patch"
build = "make source-eco"
fails = "bench"
