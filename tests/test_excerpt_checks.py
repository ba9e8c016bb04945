# -----------------------------------------------------------------------------
# test_excerpt_checks.py : run record excerpt on cut-down reports
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "excerpt"


def excerpt(report):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "signoff_excerpt.py"),
                           "--level", str(CASE / "pcs_top.toml"), str(CASE / report), "--root", str(ROOT)],
                          capture_output=True, text=True)


def test_excerpt_lists_every_mode_and_corner():
    result = excerpt("report_good.json")
    assert result.returncode == 0, result.stderr
    for mode, corners in (("func", "SS TT FF"), ("shift", "WC BC")):
        for corner in corners.split():
            assert f"setup/{mode}/{corner} " in result.stdout
            assert f"hold/{mode}/{corner} " in result.stdout
    assert "PASS  setup/shift/WC           1.9385 ns" in result.stdout


def test_excerpt_fails_without_shift_items():
    result = excerpt("report_no_shift.json")
    assert result.returncode == 1
    assert "no setup or hold item for mode shift at corner WC" in result.stderr
    assert result.stdout == ""
