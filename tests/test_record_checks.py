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


# =============================================================================
# DRC windows
# =============================================================================

def drc_windows(routed):
    folder = CASES / "drc_windows"
    return run("drc_windows.py", "--report", folder / "signoff" / "report.json", "--def", folder / routed,
               "--lef", folder / "cells.lef")


def test_drc_windows_place_windows_and_spares():
    result = drc_windows("routed.def")
    assert result.returncode == 0, result.stderr
    assert "Windows of 10 um checked  2 of 6 (33.3%), 3 columns by 2 rows" in result.stdout
    assert "  row  0 (y 0 to 10 um): 1\n  row  1 (y 10 to 20 um): 2" in result.stdout
    assert "Spare clusters  2, 1 wholly and 1 partly in checked windows" in result.stdout
    assert "  spare_core01                 2       1" in result.stdout


def test_drc_windows_fail_on_another_die():
    result = drc_windows("routed_wide.def")
    assert result.returncode == 1
    assert "has 8 windows of 10 um, the report counts 6" in result.stderr
