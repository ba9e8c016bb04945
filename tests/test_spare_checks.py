# -----------------------------------------------------------------------------
# test_spare_checks.py : spare cell report and register pairing on bad inputs
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_spare_report_fails_on_bad_layout():
    case = CASES / "spares_bad"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "spare_report.py"), "--def", str(case / "routed.def"),
                             "--lef", str(case / "cells.lef"), "--level", "spare_case", "--distance", "24"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL: cluster core01 lacks xor" in result.stdout
    assert "FAIL: spare_core01_flop has no clock" in result.stdout
    assert "FAIL: core: a cell lies 59.1 um from the nearest cluster, rule 24.0 um" in result.stdout
    assert "FAIL: cluster core02 lacks hold" in result.stdout
    assert "FAIL: spare_core01_hold is BUFx2_ASAP7_75t_R, not a hold" in result.stdout


def test_spare_report_holds_the_south_strip():
    case = CASES / "spares_bad"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "spare_report.py"), "--def", str(case / "top_routed.def"),
                             "--lef", str(case / "cells.lef"), "--level", "spare_top_case", "--distance", "24",
                             "--floorplan", str(case / "floorplan.tcl")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL: south: a cell lies 90.3 um from the nearest cluster, rule 24.0 um" in result.stdout
    assert "FAIL: cluster south00 holds flop, which its area leaves out" in result.stdout
    assert "FAIL: band" not in result.stdout


def test_unpaired_register_beyond_the_spares_fails():
    case = CASES / "eq_registers_bad"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "eq_registers.py"), "--report", str(case / "report.json"),
                             "--netlist", str(case / "placed.v")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "3 in the second, 2 spare flops" in result.stdout
