# -----------------------------------------------------------------------------
# test_eco_checks.py : patch copy of a change on the routed top
# -----------------------------------------------------------------------------
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
NO_CHANGE = "changes rtl/, so there is no change to make"


def source_eco(build, **variables):
    words = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "source-eco", f"BUILD={build}", *words],
                          capture_output=True, text=True)


def test_bench_only_patch_is_no_change(tmp_path):
    result = source_eco(tmp_path / "build", ECO_PATCHES=CASES / "eco_bench_only.patch")
    assert result.returncode != 0
    assert NO_CHANGE in result.stdout
    assert not (tmp_path / "build" / "pcs_top_eco" / "src").exists()
