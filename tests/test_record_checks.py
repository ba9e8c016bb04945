# -----------------------------------------------------------------------------
# test_record_checks.py : record scripts on cut-down reports
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True)


# =============================================================================
# Exceptions
# =============================================================================

def exceptions(case):
    folder = CASES / "exceptions" / case
    return run("exceptions_report.py", "--report", folder / "signoff" / "report.json",
               "--sdc", folder / "pcs_top.func.sdc", folder / "pcs_top.shift.sdc")


def test_exceptions_listed_with_endpoints_and_reasons():
    result = exceptions("good")
    assert result.returncode == 0, result.stderr
    assert "  3  func   pcs_top.func.sdc:16              3  set_false_path -hold" in result.stdout
    assert "Endpoints under an exception   10 of 14 timed (71.4%)" in result.stdout
    assert "Counted once per bound and cut 5" in result.stdout
    assert "  5  Each path from pclk to clk is bounded by one shift period." in result.stdout


def test_exceptions_fail_without_reason():
    result = exceptions("no_reason")
    assert result.returncode == 1
    assert "pcs_top.func.sdc:15 set_false_path has no written reason" in result.stderr
    assert result.stdout == ""


def test_exceptions_fail_without_audit_figure():
    result = exceptions("no_figure")
    assert result.returncode == 1
    assert "gives no figure for pcs_top.func.sdc:16" in result.stderr


# =============================================================================
# Cell count
# =============================================================================

def cell_count(top_report):
    folder = CASES / "cell_count"
    return run("cell_count.py", "--partition-report", folder / "partition_report.json",
               "--top-report", folder / top_report, "--netlist", folder / "pcs_top.v")


def test_cell_count_adds_up():
    result = cell_count("top_report.json")
    assert result.returncode == 0, result.stderr
    assert "pcs_partition                        6    28,139   168,834" in result.stdout
    assert "Block                                              175,373" in result.stdout


def test_cell_count_fails_on_mixed_counts():
    result = cell_count("top_report_mixed.json")
    assert result.returncode == 1
    assert "6 x 28139 + 6539 = 175373, but" in result.stderr
    assert "all_levels_cells 175441" in result.stderr
