# -----------------------------------------------------------------------------
# test_hold_repair.py : checked hold repair on an end it cannot pad
# -----------------------------------------------------------------------------
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_hold_repair_stops_below_margin():
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-hold-case", "NUM_CORES=1"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert re.search(r"hold repair: worst hold slack -\d+\.\d{3} ps below the margin of 10 ps, 0 hold buffers", output)
    assert "repair_timing -setup_margin 10 -hold_margin 10 " in output
