# -----------------------------------------------------------------------------
# test_record_checks.py : exceptions record on a cut-down audit
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "exceptions" / "no_figure"


def test_exceptions_fail_without_audit_figure():
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "exceptions_report.py"),
                             "--report", str(CASE / "signoff" / "report.json"),
                             "--sdc", str(CASE / "pcs_top.func.sdc"), str(CASE / "pcs_top.shift.sdc")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "gives no figure for pcs_top.func.sdc:16" in result.stderr
