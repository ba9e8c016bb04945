# -----------------------------------------------------------------------------
# test_flow_checks.py : macro, floorplan and layout checks on bad inputs
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *words):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, words)],
                          capture_output=True, text=True)


def test_withdrawn_macro_is_found():
    result = run("check_withdrawn.py", CASES / "withdrawn_macro.v")
    assert result.returncode == 1
    assert "names fakeregfile_128x64" in result.stdout


def test_clean_view_passes():
    result = run("check_withdrawn.py", CASES / "clean_view")
    assert result.returncode == 0


def test_floorplan_check_fails_on_bad_layout():
    case = CASES / "floorplan_bad"
    result = run("check_floorplan.py", "--def", case / "placed.def", "--lef", case / "cells.lef",
                 "--config", case / "config.mk", "--outline", case / "outline.mk")
    assert result.returncode == 1
    assert "die [0.0, 0.0, 76.14, 158.76] differs from the frozen outline" in result.stdout
    assert "the layout has no rows" in result.stdout
    assert "u_rx.g_lane[2].u_ram.u_macro faces FN, expected N" in result.stdout
    assert "lane pin lane_tx_valid[0] is not on the south edge" in result.stdout
    assert "MAX_ROUTING_LAYER = M7 is outside M1 to M6" in result.stdout


def test_floorplan_over_ceiling_fails_unless_pending(tmp_path):
    case = CASES / "floorplan_full"
    words = ["--netlist", case / "netlist.v", "--lef", case / "cells.lef", "--outline", case / "outline.mk",
             "--out", tmp_path / "floorplan.rpt"]
    result = run("floorplan.py", *words)
    assert result.returncode == 1
    assert "FAIL: utilization 56.9% in the frozen core is over 56%" in result.stdout
    result = run("floorplan.py", *words, "--pending", case / "pending")
    assert result.returncode == 0
    assert "OPEN: partition_starting_utilization: utilization 56.9%" in result.stdout


def test_routed_check_fails_on_bad_layout():
    case = CASES / "routed_bad"
    result = run("check_routed.py", "--def", case / "routed.def", "--lef", case / "cells.lef",
                 "--core", case / "core.mk", "--arrivals", case / "clock_slow.tsv", case / "clock_fast.tsv")
    assert result.returncode == 1
    assert "SLVT share 60.0% is over 35%" in result.stdout
    assert "utilization 43.0% is outside 52 to 64%" in result.stdout
    assert "slow: skew 61.0 ps is over 50 ps" in result.stdout
    assert "slow: 1 SRAM clock pins among the sinks, expected 16" in result.stdout
    assert "slow_insertion_ps        160.0 to 222.0 late, 155.0 to 216.0 average" in result.stdout
    assert "slow_earliest_sink       flop_0/CLK at 155.0 ps average" in result.stdout
    assert "slow_latest_sink         flop_3/CLK at 216.0 ps average" in result.stdout
    assert "slow_latest_sram_pin     u_ram/rclk at 165.0 ps late" in result.stdout
    assert "slow: slew 240.0 ps at u_ram/rclk is over 227 ps" in result.stdout
    assert "fast_sram_offset_ps      +17.0 to +17.0 late, +15.0 to +15.0 average" in result.stdout
    assert "fast: u_ram/rclk arrives +17.0 ps after the flops' mean late arrival, over +13 ps" in result.stdout


def test_routed_check_needs_fast_corner():
    case = CASES / "routed_bad"
    result = run("check_routed.py", "--def", case / "routed.def", "--lef", case / "cells.lef",
                 "--core", case / "core.mk", "--arrivals", case / "clock_slow.tsv")
    assert result.returncode == 1
    assert "no arrival table clock_fast.tsv" in result.stdout


def test_routed_check_needs_slew(tmp_path):
    case = CASES / "routed_bad"
    table = tmp_path / "clock_slow.tsv"
    table.write_text("kind\tpin\tearly\tlate\nmacro\tu_ram/rclk\t155.0\t165.0\n")
    result = run("check_routed.py", "--def", case / "routed.def", "--lef", case / "cells.lef",
                 "--core", case / "core.mk", "--arrivals", table)
    assert result.returncode != 0
    assert "has no column slew" in result.stderr


def hold_margin(estimate, config="config.mk", report=None):
    case = CASES / "hold_margin_bad"
    return run("hold_margin.py", "--estimate", case / estimate, "--extracted", case / "sta.tsv",
               "--config", case / config, "--report", report)


def test_hold_margin_fails_without_band(tmp_path):
    result = hold_margin("estimate_gap.tsv", report=tmp_path / "margin.rpt")
    assert result.returncode == 1
    assert "FAIL: no end estimated from 10 to 12 ps was compared" in result.stdout
    assert "hold_margin: 1 faults" in (tmp_path / "margin.rpt").read_text()


def test_hold_margin_fails_on_band_loss(tmp_path):
    result = hold_margin("estimate_lossy.tsv", report=tmp_path / "margin.rpt")
    assert result.returncode == 1
    assert "FAIL: 1 ends estimated below the 10 ps margin, the lowest flop_4/D at 9.50 ps" in result.stdout
    assert "FAIL: 1 ends estimated from 10 to 12 ps have no extracted slack, first flop_3/SE" in result.stdout
    assert "lost 10.40 ps, not less than the 10 ps margin (flop_1/D)" in result.stdout
    assert "timed for setup alone   1, not compared, first sync_0/D" in (tmp_path / "margin.rpt").read_text()


def test_hold_margin_needs_margin(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("export SETUP_SLACK_MARGIN = 10\n")
    result = hold_margin("estimate_lossy.tsv", config=config, report=tmp_path / "margin.rpt")
    assert result.returncode != 0
    assert "no HOLD_SLACK_MARGIN" in result.stderr
