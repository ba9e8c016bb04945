# -----------------------------------------------------------------------------
# test_sim_checks.py : four-state and scan shift checks on bad inputs
# -----------------------------------------------------------------------------
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def make(makefile, target, **variables):
    words = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "-f", makefile, target, *words],
                          capture_output=True, text=True)


# =============================================================================
# Four-state reset check
# =============================================================================

def xprop(rtl_dir, out_dir):
    return make("Makefile", "sim-xprop", RTL_DIR=rtl_dir, SIM_DIR=out_dir)


def test_xprop_passes_on_rtl(tmp_path):
    result = xprop(ROOT / "rtl", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BENCH PASS" in result.stdout


def test_xprop_fails_on_unreset_flop(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    patch = subprocess.run(["patch", "-p1", "-d", str(tmp_path), "-i", str(CASES / "sim_unreset_lane_valid.patch")],
                           capture_output=True, text=True)
    assert patch.returncode == 0, patch.stdout + patch.stderr
    result = xprop(tmp_path / "rtl", tmp_path / "out")
    assert result.returncode != 0
    assert "BENCH FAIL edge 6: lane_tx_valid[0] is x" in result.stdout


# =============================================================================
# Clock gate models
# =============================================================================

def clock_gate_models(out_dir, **variables):
    return make("Makefile", str(out_dir / "models" / "clock_gates.sv"), SIM_DIR=out_dir, **variables)


def test_clock_gate_models_from_kit(tmp_path):
    result = clock_gate_models(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "30 clock gates from 3 libraries" in result.stdout
    text = (tmp_path / "models" / "clock_gates.sv").read_text()
    assert "module ICGx4_ASAP7_75t_L (" in text
    assert "enable_latched = ENA | SE;" in text


def test_clock_gate_models_fail_without_gate(tmp_path):
    result = clock_gate_models(tmp_path, SIM_CELL_LIBS="$(filter %_INVBUF_LVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))")
    assert result.returncode != 0
    assert "clock_gate_models: FAIL, no integrated clock gate in" in result.stderr
    assert not (tmp_path / "models" / "clock_gates.sv").exists()


# =============================================================================
# Idle deletion trials
# =============================================================================

def regs_run(tb_dir, out_dir):
    return make("Makefile", "sim-top-regs", TB_DIR=tb_dir, SIM_DIR=out_dir)


def test_deletion_trials_paired(tmp_path):
    result = regs_run(ROOT / "tb", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    log = (tmp_path / "top" / "regs.log").read_text()
    assert "tried on every port, 192 trials paired, 0 unpaired" in log


def test_deletion_trials_fail_unpaired(tmp_path):
    shutil.copytree(ROOT / "tb", tmp_path / "tb")
    patch = subprocess.run(["patch", "-p1", "-d", str(tmp_path), "-i", str(CASES / "sim_unpaired_deletion.patch")],
                           capture_output=True, text=True)
    assert patch.returncode == 0, patch.stdout + patch.stderr
    result = regs_run(tmp_path / "tb", tmp_path / "out")
    assert result.returncode != 0
    log = (tmp_path / "out" / "top" / "regs.log").read_text()
    assert "port 0: unpaired deletion trial, no data word of partner port -1" in log
    assert "tried on every port, 96 trials paired, 96 unpaired" in log


# =============================================================================
# Scan shift check
# =============================================================================

def scan_shift(netlist, out_dir):
    return make("tools/scan.mk", "scan-shift", SCAN_DIR=out_dir, SCAN_DESIGN="scan_case", SCAN_NETLISTS=netlist,
                SCAN_CHAINS=2, SCAN_CLOCKS="clk", SCAN_HOLDS="scan_en=1 test_mode=1 rst_n=1")


def broken_copy(tmp_path, old, new):
    text = (CASES / "scan_case.v").read_text()
    assert text.count(old) == 1
    path = tmp_path / "scan_case.v"
    path.write_text(text.replace(old, new))
    return path


def test_scan_shift_passes_on_case(tmp_path):
    result = scan_shift(CASES / "scan_case.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: 3 flops, shifted out after 3 cycles, not inverted" in result.stdout
    assert "chain 1: 4 flops, shifted out after 4 cycles, inverted" in result.stdout


def test_scan_shift_fails_on_reconnected_scan_input(tmp_path):
    netlist = broken_copy(tmp_path, ".SI(leaf_out)", ".SI(d)")
    result = scan_shift(netlist, tmp_path)
    assert result.returncode != 0
    assert "chain 1: broken, net leaf_out after 3 flops reaches nothing" in result.stdout
    assert "BENCH FAIL chain 1: pattern not seen at scan_out[1]" in result.stdout


# A flop without its clock leaves the traced chain whole, so the simulation
# alone finds it.
def test_scan_shift_fails_on_unclocked_flop(tmp_path):
    netlist = broken_copy(tmp_path, "r1 (.CLK(gclk)", "r1 (.CLK(d)")
    result = scan_shift(netlist, tmp_path)
    assert result.returncode != 0
    assert "broken" not in result.stdout
    assert "BENCH FAIL chain 0: pattern not seen at scan_out[0]" in result.stdout


# =============================================================================
# Reset bypass check
# =============================================================================

def reset_bypass(netlist, out_dir, bypass="test_mode=1"):
    return make("tools/scan.mk", "reset-bypass", RESET_DIR=out_dir, RESET_DESIGN="reset_bypass_case",
                RESET_NETLISTS=netlist, RESET_CLOCKS="clk pclk", RESET_PORTS="rst_n presetn",
                RESET_BYPASS=bypass, SCAN_THREADS=1)


def bypass_copy(tmp_path, old, new):
    text = (CASES / "reset_bypass_case.v").read_text()
    assert text.count(old) == 1
    path = tmp_path / "reset_bypass_case.v"
    path.write_text(text.replace(old, new))
    return path


def test_reset_bypass_passes_on_case(tmp_path):
    result = reset_bypass(CASES / "reset_bypass_case.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mission reset: 8 of 8 flops take a known value, 4 behind a synchronizer, the last at edge 4" in result.stdout
    assert "second assertion: 8 reset flops, 0 wrong, 0 late" in result.stdout


# The core reset still arrives, but through both synchronizer stages.
def test_reset_bypass_fails_on_synchronized_path(tmp_path):
    netlist = bypass_copy(tmp_path, "g0 (.A1(test_mode),\n    .A2(rst_n),\n    .B1(test_n),",
                          "g0 (.A1(1'b0),\n    .A2(rst_n),\n    .B1(1'b1),")
    result = reset_bypass(netlist, tmp_path)
    assert result.returncode != 0
    assert "BENCH FAIL first assertion: band_reset$_DFF_P_ settles at edge 3, the bypass allows 1" in result.stdout
    assert "first assertion: 8 reset flops, 0 wrong, 3 late" in result.stdout


def test_reset_bypass_fails_on_tied_bypass(tmp_path):
    netlist = bypass_copy(tmp_path, "g1 (.A1(test_mode),\n    .A2(presetn),", "g1 (.A1(test_mode),\n    .A2(1'b1),")
    result = reset_bypass(netlist, tmp_path)
    assert result.returncode != 0
    assert "BENCH FAIL first assertion: apb_state$_DFF_P_ is x, reset value 1" in result.stdout


def test_reset_bypass_fails_with_bypass_off(tmp_path):
    result = reset_bypass(CASES / "reset_bypass_case.v", tmp_path, bypass="test_mode=0")
    assert result.returncode != 0
    assert "first assertion: 8 reset flops, 0 wrong, 4 late" in result.stdout
