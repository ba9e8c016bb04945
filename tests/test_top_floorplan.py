# -----------------------------------------------------------------------------
# test_top_floorplan.py : the top's floorplan check on small cases
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top_floorplan"


def run_check(def_name, outline="outline.mk"):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "pcs_top" / "check_floorplan.py"),
         "--def", str(CASES / def_name), "--floorplan", str(CASES / "floorplan.mk"),
         "--outline", str(CASES / outline), "--partition-width", "40.0"],
        capture_output=True, text=True)


def test_good_floorplan_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout


def test_lane_pin_on_the_north_edge_fails():
    result = run_check("lane_pin_north.def")
    assert result.returncode == 1
    assert "top_pin_sides" in result.stdout


def test_die_other_than_the_frozen_outline_fails():
    result = run_check("good.def", outline="outline_taller.mk")
    assert result.returncode == 1
    assert "top_outline" in result.stdout
    assert "die [0.0, 0.0, 300.0, 100.0] differs from the frozen [0.0, 0.0, 300.0, 101.0]" in result.stdout


def test_slvt_share_over_the_limit_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "pcs_top" / "check_floorplan.py"),
         "--def", str(CASES / "good.def"), "--floorplan", str(CASES / "floorplan.mk"),
         "--outline", str(CASES / "outline.mk"), "--partition-width", "40.0",
         "--final-def", str(CASES / "slvt_heavy.def")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "top_slvt_share" in result.stdout
