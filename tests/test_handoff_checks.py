# -----------------------------------------------------------------------------
# test_handoff_checks.py : hand-off read-back and macro checks
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PARTITION_FINAL = ROOT / "build" / "pcs_partition" / "final"
HANDOFF = ROOT / "build" / "handoff"


def make(target, **variables):
    words = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), target, "NUM_CORES=2", *words],
                          capture_output=True, text=True)


def run(script, *words):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, words)],
                          capture_output=True, text=True)


# The timer's texts stand in tools/, and make prints them.
def timer_text(name, argument=""):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), f"print-{name}", f"ARG={argument}"],
                            capture_output=True, text=True)
    assert result.returncode == 0 and result.stdout.strip(), f"make print-{name}: {result.stderr}"
    return result.stdout.strip()


# =============================================================================
# Read-back of the hand-off SDC
# =============================================================================

# The read-back links the routed partition, which only a layout run makes, so
# the test fails without it. make ci routes both levels first.
def need_routed_partition():
    missing = [name for name in ("pcs_partition.v", "pcs_partition.spef") if not (PARTITION_FINAL / name).is_file()]
    if missing:
        pytest.fail(f"no routed partition ({', '.join(missing)} missing in {PARTITION_FINAL}); "
                    "make final-partition builds it")


def read_back(sdc, views, log):
    return make("check-handoff-sdc", CHECK_SDC=sdc, CHECK_VIEWS=views, CHECK_LOG=log)


def test_read_back_fails_on_bad_sdc(tmp_path):
    need_routed_partition()
    result = read_back(CASES / "handoff_sdc_bad" / "pcs_partition.func.sdc", PARTITION_FINAL, tmp_path / "bad.log")
    assert result.returncode != 0
    port_missing = timer_text("SDC_PORT_NOT_FOUND", "mac_tx_sop")
    assert any("FAIL read_sdc: " in line and port_missing in line for line in result.stdout.splitlines())
    assert f"{timer_text('SDC_NO_OUTPUT_DELAY')}: lane_rx_slip[0]" in result.stdout
    assert f"{timer_text('SDC_UNCONSTRAINED')}: lane_rx_slip[0]" in result.stdout


def test_read_back_refuses_project_sdc(tmp_path):
    need_routed_partition()
    result = read_back(ROOT / "constraints" / "pcs_partition.func.sdc", PARTITION_FINAL, tmp_path / "project.log")
    assert result.returncode != 0
    assert "FAIL no header line naming pcs_partition" in result.stdout
    assert "sources another file" in result.stdout
    assert "calls the mean-arrival helper" in result.stdout


def test_read_back_passes_written_sdc(tmp_path):
    sdc = HANDOFF / "pcs_partition.func.sdc"
    if not sdc.is_file():
        pytest.fail(f"no hand-off folder ({sdc} missing); make handoff writes it")
    result = read_back(sdc, HANDOFF, tmp_path / "good.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "read-back pcs_partition.func.sdc at SS: pass, mode func written at SS" in result.stdout


# =============================================================================
# Withdrawn macro in a GDS
# =============================================================================

def write_gds(path, macro):
    import klayout.db as db
    layout = db.Layout()
    top = layout.create_cell("pcs_top")
    child = layout.create_cell(macro)
    child.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans()))
    layout.write(str(path))


def test_withdrawn_macro_is_found_in_gds(tmp_path):
    write_gds(tmp_path / "good.gds", "fakeregfile_64x64")
    assert run("check_withdrawn.py", tmp_path / "good.gds").returncode == 0

    write_gds(tmp_path / "bad.gds", "fakeregfile_128x64")
    result = run("check_withdrawn.py", tmp_path)
    assert result.returncode == 1
    assert f"{tmp_path / 'bad.gds'}: names fakeregfile_128x64" in result.stdout
