# -----------------------------------------------------------------------------
# test_excerpt_checks.py : run record excerpt on cut-down reports
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "excerpt"


def excerpt(report, *own):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "signoff_excerpt.py"),
                           "--level", str(CASE / "pcs_top.toml"), str(CASE / report), "--root", str(ROOT),
                           *[str(CASE / part) if part.endswith(".rpt") else part for part in own]],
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


def test_excerpt_quotes_function_checks_with_figures_and_notes():
    result = excerpt("report_good.json")
    assert result.returncode == 0, result.stderr
    assert "PASS  mutants/all              100 % (at least 85), 30 of 30 caught" in result.stdout
    assert "mutants figures: mutants_percent 100, control_mutants_percent 100" in result.stdout
    assert "coverage figures: lines_percent 99.122, branches_percent 98.0226" in result.stdout
    assert "PASS  goals/die_area_um2       89865 (at most 89874)" in result.stdout
    assert "PASS  equiv/registers" in result.stdout
    assert "crossings note: scan_en is taken as 0" in result.stdout
    assert "N/A   antenna" in result.stdout
    assert "see build/signoff/pcs_top/coverage/uncovered.txt" in result.stdout


def test_excerpt_fails_without_mutants():
    result = excerpt("report_no_mutants.json")
    assert result.returncode == 1
    assert "has no section mutants" in result.stderr
    assert result.stdout == ""


def test_excerpt_quotes_project_reports():
    result = excerpt("report_good.json", "--flat", "check_flat.rpt", "--routed", "check_routed.rpt",
                     "--ports", "port_buffers.rpt")
    assert result.returncode == 0, result.stderr
    assert "  shift_fast_port_hold_wns_ps      4.9" in result.stdout
    assert "  slow_insertion_ps                321.7 to 378.6" in result.stdout
    assert "  slow_skew_ps             22.9" in result.stdout
    assert "  lane output          BUFx2_ASAP7_75t_R                    1632" in result.stdout


def test_excerpt_fails_on_flat_report_without_shift_rows():
    result = excerpt("report_good.json", "--flat", "check_flat_no_shift.rpt")
    assert result.returncode == 1
    assert "has no row shift_slow_setup_wns_ps" in result.stderr
    assert result.stdout == ""


def test_excerpt_fails_on_cut_port_report():
    result = excerpt("report_good.json", "--ports", "port_buffers_cut.rpt")
    assert result.returncode == 1
    assert "does not end with its summary line" in result.stderr


def test_excerpt_fails_on_missing_report():
    result = excerpt("report_good.json", "--routed", "no_such_check_routed.rpt")
    assert result.returncode == 1
    assert "is missing" in result.stderr
