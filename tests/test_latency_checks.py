# -----------------------------------------------------------------------------
# test_latency_checks.py : lane latency checks on late pipelines
# -----------------------------------------------------------------------------
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def make(target, **variables):
    words = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), target, *words],
                          capture_output=True, text=True)


def patched_rtl(tmp_path, patch):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(tmp_path), "-i", str(CASES / patch)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return tmp_path / "rtl"


# =============================================================================
# Partition latency test
# =============================================================================

def latency_test(rtl_dir, out_dir):
    return make("sim-latency", RTL_DIR=rtl_dir, SIM_DIR=out_dir)


def test_latency_test_fails_on_late_transmit_block(tmp_path):
    result = latency_test(patched_rtl(tmp_path, "sim_tx_late_block.patch"), tmp_path / "out")
    assert result.returncode != 0
    assert "transmit latency 6 to 6 cycles" in result.stdout
    assert "transmit latency 6 exceeds 5" in result.stdout


def test_latency_test_fails_on_late_receive_write(tmp_path):
    result = latency_test(patched_rtl(tmp_path, "sim_rx_late_write.patch"), tmp_path / "out")
    assert result.returncode != 0
    assert "receive latency 7 to 7 cycles" in result.stdout
    assert "receive latency 7 exceeds 6" in result.stdout


# One stage more keeps each latency within its bound, so the depth assertions
# alone catch it.
def test_latency_test_fails_on_transmit_depth(tmp_path):
    result = latency_test(patched_rtl(tmp_path, "sim_tx_extra_stage.patch"), tmp_path / "out")
    assert result.returncode != 0
    assert "transmit latency 5 to 5 cycles" in result.stdout
    assert "tx_datapath: a lane block is not 4 cycles after its decision" in result.stdout


def test_latency_test_fails_on_receive_depth(tmp_path):
    result = latency_test(patched_rtl(tmp_path, "sim_rx_extra_stage.patch"), tmp_path / "out")
    assert result.returncode != 0
    assert "receive latency 6 to 6 cycles" in result.stdout
    assert "rx_datapath: a macro write has no block 5 cycles before" in result.stdout


# =============================================================================
# Top-level bench
# =============================================================================

def test_bench_fails_on_late_transmit_block(tmp_path):
    result = make("sim-top-phases", RTL_DIR=patched_rtl(tmp_path, "sim_tx_late_block.patch"),
                  SIM_DIR=tmp_path / "out", SIM_JOBS=3)
    assert result.returncode != 0
    log = (tmp_path / "out" / "top" / "phases.log").read_text()
    assert "transmit latency 6 exceeds 5" in log
    assert "FIGURE tx_latency_cycles 6" in log


def test_bench_fails_on_late_receive_write(tmp_path):
    result = make("sim-top-phases", RTL_DIR=patched_rtl(tmp_path, "sim_rx_late_write.patch"),
                  SIM_DIR=tmp_path / "out", SIM_JOBS=3)
    assert result.returncode != 0
    log = (tmp_path / "out" / "top" / "phases.log").read_text()
    assert "receive latency 7 exceeds 6" in log
    assert "FIGURE rx_latency_cycles 7" in log


# =============================================================================
# Gated register-file clocks
# =============================================================================

def test_latency_test_passes_on_gated_clocks(tmp_path):
    result = latency_test(ROOT / "rtl", tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "receive latency 5 to 5 cycles over 948 blocks" in result.stdout
    assert "transmit latency 4 to 4 cycles over 1526 blocks" in result.stdout


# Release 1.4's probe takes the last access of a gated pin again in every
# idle cycle.
def test_old_probe_fails_on_gated_clocks(tmp_path):
    shutil.copytree(ROOT / "tb", tmp_path / "tb")
    patch = subprocess.run(["patch", "-p1", "-d", str(tmp_path), "-i", str(CASES / "sim_old_probe.patch")],
                           capture_output=True, text=True)
    assert patch.returncode == 0, patch.stdout + patch.stderr
    result = make("sim-latency", RTL_DIR=ROOT / "rtl", TB_DIR=tmp_path / "tb", SIM_DIR=tmp_path / "out")
    assert result.returncode != 0
    assert "receive latency 5 to 12 cycles over 6814 blocks" in result.stdout
    assert "lane 0: transmit read of cycle 101 reached no block in 16 cycles" in result.stdout
