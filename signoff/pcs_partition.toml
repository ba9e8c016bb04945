# -----------------------------------------------------------------------------
# pcs_partition.toml : sign-off configuration of one partition
# -----------------------------------------------------------------------------
include = "signoff/pcs_partition.limits.toml"
design  = "signoff/designs/pcs_partition.json"

[files]
synth = "build/pcs_partition/synth/pcs_partition.v"
def   = "build/pcs_partition/final/pcs_partition.def"
gds   = "build/pcs_partition/final/pcs_partition.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pcs_partition.func.sdc"]

[[mode]]
name = "func_1g25"
sdc  = ["constraints/pcs_partition.func_1g25.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_partition.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# =============================================================================
# Port budgets
# =============================================================================
# The partition's budgets are derived from the top level in the partition's
# mission-mode constraints: lane pins face the top's lane pins (320 ps
# outside the block, plus port buffer, wire and clock offset), and every
# other pin faces the top's registers in the band just north of it.
[[timing.port]]
name      = ["lane_*"]
modes     = ["func", "func_1g25"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = ["*"]
modes     = ["func", "func_1g25"]
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["lane_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# =============================================================================
# Scan and test
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or other logic for test mode to bypass; the port keeps its pins the same as the top's"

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
# The cell area is release 1.5's 4,906.5 um2 (run 44) plus the 320 step and
# wrap flops of the receive pacing and the grade's boundary flop, 117.0 um2
# as SDFHx1, plus 2%.
[[goal]]
figure = "power_mw"
max    = 45

[[goal]]
figure = "cell_area_um2"
max    = 5124

# =============================================================================
# Faults
# =============================================================================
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

# Faults at the lane and MAC ports of release 1.6's second part, each the
# old behaviour restored at its cause
[[fault]]
name  = "rx_wait_start"
patch = "tests/cases/rx_wait_start.patch"
fails = "bench"

[[fault]]
name  = "rx_previous_start"
patch = "tests/cases/rx_previous_start.patch"
fails = "bench"

[[fault]]
name  = "rx_third_copy"
patch = "tests/cases/rx_third_copy.patch"
fails = "bench"

[[fault]]
name  = "rx_idle_packet_flag"
patch = "tests/cases/rx_idle_packet_flag.patch"
fails = "bench"

[[fault]]
name  = "rx_terminate_next"
patch = "tests/cases/rx_terminate_next.patch"
fails = "bench"

[[fault]]
name  = "rx_error_control"
patch = "tests/cases/rx_error_control.patch"
fails = "bench"

[[fault]]
name  = "rx_error_state"
patch = "tests/cases/rx_error_state.patch"
fails = "bench"

[[fault]]
name  = "rx_restart_in_frame"
patch = "tests/cases/rx_restart_in_frame.patch"
fails = "bench"

[[fault]]
name  = "tx_pch_after_idle"
patch = "tests/cases/tx_pch_after_idle.patch"
fails = "bench"

[[fault]]
name  = "tx_error_word_control"
patch = "tests/cases/tx_error_word_control.patch"
fails = "bench"

[[fault]]
name  = "rx_restart_kill"
patch = "tests/cases/rx_restart_kill.patch"
fails = "bench"

# An idle pair deleted while the PCH is due, and a 1 Gb/s phase that only a
# start sets
[[fault]]
name  = "tx_pair_deleted"
patch = "tests/cases/tx_pair_deleted.patch"
fails = "bench"

[[fault]]
name  = "rx_terminate_phase"
patch = "tests/cases/rx_terminate_phase.patch"
fails = "bench"

# A terminate first written after a link event kept as a terminate, an
# owed deletion that may not take an idle after an ordered set, and a pair
# kept while the port owes a deletion
[[fault]]
name  = "rx_terminate_first"
patch = "tests/cases/rx_terminate_first.patch"
fails = "bench"

[[fault]]
name  = "tx_deletion_owed"
patch = "tests/cases/tx_deletion_owed.patch"
fails = "bench"

[[fault]]
name  = "tx_owed_pair_kept"
patch = "tests/cases/tx_owed_pair_kept.patch"
fails = "bench"
