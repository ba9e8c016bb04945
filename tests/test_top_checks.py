# -----------------------------------------------------------------------------
# test_top_checks.py : flat timing and clock checks of the top on bad inputs
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "flow" / "pcs_top" / "check_flat.py"


def run(*words):
    return subprocess.run([sys.executable, str(CHECK), *map(str, words)], capture_output=True, text=True)


def test_flat_check_fails_on_bad_timing_and_clock():
    case = CASES / "top_flat_bad"
    result = run("--slack", case / "slack_func_fast.tsv", "--arrivals", case / "arrivals_slow.tsv")
    assert result.returncode == 1
    assert "func fast: hold slack -3.5 ps" in result.stdout
    assert "func fast: port_hold slack -2.7 ps (u_retime_5.x/CLK -> mac_rx_data[368])" in result.stdout
    assert "shift fast: port_hold slack -1.2 ps (scan_en -> u_partition_4/u_scan_en_tree.b/A)" in result.stdout
    assert "slow: insertion 612.0 ps at u_partition_5/u_tx.g_lane[0].u_ram.u_macro/wclk is over 600 ps" in result.stdout
    assert "slow: skew 171.0 ps across the hierarchy is over 100 ps" in result.stdout
    assert "slow: skew 90.0 ps within u_partition_0 is over 80 ps" in result.stdout
    assert "slow: 0 SRAM clock pins of u_partition_0 among the sinks, expected 16" in result.stdout
    assert "slow: 1 SRAM clock pins of u_partition_5 among the sinks, expected 16" in result.stdout
    assert "slow_sinks                           3 flops (0 spare), 1 SRAM clock pins" in result.stdout
    assert "slow_earliest_sink                   u_partition_0/u_tx.q/CLK at 435.0 ps" in result.stdout
    assert "u_apb_bridge" not in result.stdout


def test_flat_check_passes_good_layout():
    case = CASES / "top_flat_good"
    result = run("--slack", case / "slack_shift_slow.tsv", "--arrivals", case / "arrivals_fast.tsv")
    assert result.returncode == 0, result.stdout
    assert "check_flat: 0 faults" in result.stdout
    assert "fast_sinks                           4 flops (0 spare), 32 SRAM clock pins" in result.stdout
    assert "fast_latest_sink                     u_partition_0/u_rx.q/CLK at 475.0 ps" in result.stdout
    assert "fast_u_partition_5_sram_offset_ps    -5.5 to +2.0" in result.stdout


def test_flat_check_needs_input():
    result = run()
    assert result.returncode != 0
