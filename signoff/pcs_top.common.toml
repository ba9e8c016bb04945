# -----------------------------------------------------------------------------
# pcs_top.common.toml : top-level modes, corners, crossings and scan
# -----------------------------------------------------------------------------
# =============================================================================
# Modes
# =============================================================================
[[mode]]
name    = "func"
sdc     = ["constraints/pcs_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "func_1g25"
sdc     = ["constraints/pcs_top.func_1g25.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/pcs_top.shift.sdc"]
corners = ["WC", "BC"]

# =============================================================================
# Corners
# =============================================================================
# A hardened block's views are chosen by corner, not by mode. The partition's
# shift-mode views carry scan_en and the paths into SI, which its mission
# views leave out, so the shift mode is timed at WC and BC, the kit's second
# names for the SS and FF libraries, and those corners take the shift views.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "BC"
role = "fast"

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

[macro.lib]
SS = "build/pcs_partition/views/pcs_partition_SS.lib"
TT = "build/pcs_partition/views/pcs_partition_TT.lib"
FF = "build/pcs_partition/views/pcs_partition_FF.lib"
WC = "build/pcs_partition/views/pcs_partition_shift_SS.lib"
BC = "build/pcs_partition/views/pcs_partition_shift_FF.lib"

# =============================================================================
# Port budgets
# =============================================================================
# Scan ports are live in mission mode too (scan_out is a partition's last
# flop). The top's scan pins sit in the west region, while a chain's last
# partition can be 500 um away, so the outside keeps 100 ps.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "func_1g25"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================
# The synchronizer's test_mode bypass reaches the first registers after it
# without a register of its own. test_mode is held at 0 in mission mode, so
# the bypass carries nothing there. With test_mode at 1, make
# reset-bypass-top asserts rst_n and presetn twice on the routed netlists
# and passes when every flop that the mission reset reaches takes its reset
# value, two edges sooner where the synchronizer stood in its way.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["band_reset", "bridge_core_reset"]
modes  = ["func", "func_1g25"]
reason = "test_mode bypass of the core reset synchronizer, held off by case analysis in mission mode and simulated with test_mode at 1 by make reset-bypass-top"

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func", "func_1g25"]
gated_by = ["test_mode"]
reason   = "core reset pin, asynchronous at the block's edge, synchronized by two stages to clk; test_mode selects the bypass for scan"

[[crossing]]
scheme   = "reset"
from     = ["presetn"]
modes    = ["func", "func_1g25"]
gated_by = ["test_mode"]
reason   = "APB reset pin, asynchronous at the block's edge, synchronized by two stages to pclk; test_mode selects the bypass for scan"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request"]
gated_by = ["test_mode"]
reason   = "request of the four-phase handshake, pclk to clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge_core.acknowledge", "bridge_core_reset"]
gated_by = ["test_mode"]
reason   = "acknowledge of the four-phase handshake and the core reset state, clk to pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_data"]
reason = "address, direction and write data are held while the request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.response_error", "u_bridge_core.response_data"]
reason = "response is held while the acknowledge is high"

# =============================================================================
# Crossings in shift mode
# =============================================================================
# Shift mode leaves scan_en free, so capture is searched too, with test_mode
# at 1. The bypass then takes each reset past its synchronizer to the
# registers behind it, while the first stage still samples the pin. The
# request and acknowledge synchronizers take only what the chains load into
# them, since test_mode holds their inputs at 0, so the held words cross only
# from those loaded stages. The test program pulses clk and pclk in separate
# capture cycles, because the shift constraints check no hold between the
# two clocks. Each reset is timed as a tester input, for setup and hold.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypass of both reset synchronizers, each reset timed in this mode as a tester input for setup and hold, and simulated by make reset-bypass-top"

[[crossing]]
scheme = "other"
from   = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_data",
          "u_bridge_core.response_error", "u_bridge_core.response_data"]
modes  = ["shift"]
reason = "held words of the bridge, enabled in test mode only by scan-loaded synchronizer stages, with clk and pclk pulsed in separate capture cycles"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into the chains after placement"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"
