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

# =============================================================================
# Power
# =============================================================================
# Power is taken at the main mode, from the workload at 1,125 MHz.
[power]
workload = "test=workload"

# =============================================================================
# Goals of release 1.6
# =============================================================================
# Power at the workload is bounded well above the specification's estimate.
# The top's own cell area is release 1.4's 1,674.66 um2 (run 34) plus 2% for
# the spares added in release 1.5. The 14 flops that release 1.6 adds for
# the grade take about 5 um2 of that.
[[goal]]
figure = "power_mw"
max    = 280

[[goal]]
figure = "cell_area_um2"
max    = 1708

# =============================================================================
# Faults
# =============================================================================
# Each fault puts one behaviour of an earlier release back into the RTL:
# ports enabled at reset (release 1.1), ID 0x50435302 and a write to ID that
# completes without error (release 1.3).
[[fault]]
name  = "port_cfg_enabled"
patch = "tests/cases/port_cfg_enabled.patch"
fails = "bench"

[[fault]]
name  = "id_version_2"
patch = "tests/cases/id_version_2.patch"
fails = "bench"

[[fault]]
name  = "id_write_ok"
patch = "tests/cases/id_write_ok.patch"
fails = "bench"

# A register-file clock gate whose enable is held closed, arrives one cycle
# late or comes from the wrong lane loses the access of its cycle.
[[fault]]
name  = "tx_write_gate_closed"
patch = "tests/cases/tx_write_gate_closed.patch"
fails = "bench"

[[fault]]
name  = "read_gate_late"
patch = "tests/cases/read_gate_late.patch"
fails = "bench"

[[fault]]
name  = "rx_write_gate_late"
patch = "tests/cases/rx_write_gate_late.patch"
fails = "bench"

[[fault]]
name  = "tx_write_gate_wrong_lane"
patch = "tests/cases/tx_write_gate_wrong_lane.patch"
fails = "bench"

# Receive pacing of the 1.125 GHz grade on a 1.25 GHz part
[[fault]]
name  = "modulus_1125"
patch = "tests/cases/modulus_1125.patch"
fails = "bench"

# Step and wrap that follow a speed change only while the link is down
[[fault]]
name  = "step_loaded_link_down"
patch = "tests/cases/step_loaded_link_down.patch"
fails = "bench"

# A write to CORE_CLOCK with a port enabled that is accepted
[[fault]]
name  = "core_clock_write_accepted"
patch = "tests/cases/core_clock_write_accepted.patch"
fails = "bench"
