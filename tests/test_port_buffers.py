# -----------------------------------------------------------------------------
# test_port_buffers.py : port buffer check of the top on a bad layout
# -----------------------------------------------------------------------------
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_port_buffer_check_stops_on_bad_cells():
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-ports-case", "NUM_CORES=1"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert "ports off their named buffer: 5" in output
    assert "ports outside every interface: 1" in output
    lines = {line.split()[0]: line for line in output.splitlines() if line.startswith("  ")}
    assert "HB1xp67_ASAP7_75t_R" in lines["lane_rx_data[1]"]
    assert "named BUFx4_ASAP7_75t_R" in lines["mac_rx_data[1]"]
    assert "net not held" in lines["mac_rx_data[0]"]
    assert "buffer not held" in lines["pready"]
    assert "unbuffered (2 loads)" in lines["scan_in[0]"]
    assert "lane_rx_data[0]" not in lines
    assert "paddr[0]" not in lines
