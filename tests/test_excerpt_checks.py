# -----------------------------------------------------------------------------
# test_excerpt_checks.py : run record excerpt on a cut-down report
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "excerpt"


def test_excerpt_fails_without_shift_items():
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "signoff_excerpt.py"),
                             "--level", str(CASE / "pcs_top.toml"), str(CASE / "report_no_shift.json"),
                             "--root", str(ROOT)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no setup or hold item for mode shift at corner WC" in result.stderr
    assert result.stdout == ""
