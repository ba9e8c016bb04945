# -----------------------------------------------------------------------------
# test_gate_scan.py : clock gates' test enable on bad netlists
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "gate_scan_bad"
PARTITION = ["--instances", r"\.u_ram\.u_(read|write)_gate\.u_icg$", "--cell", "^ICGx", "--pin", "SE",
             "--expect", "16"]
TOP = ["--instances", "^u_partition_[0-9]+$", "--cell", "^pcs_partition$", "--pin", "scan_en", "--expect", "6"]


def check(netlist, options):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "check_gate_scan.py"), "--netlist", str(netlist),
                           *options], capture_output=True, text=True)


def test_partition_gates_off_scan_en_fail():
    result = check(CASE / "pcs_partition.v", PARTITION)
    assert result.returncode == 1
    faults = [line.split(": ", 2)[2] for line in result.stdout.splitlines()]
    assert "u_tx.g_lane[1].u_ram.u_read_gate.u_icg/SE is tied to 1'b0" in faults
    assert ("u_tx.g_lane[2].u_ram.u_write_gate.u_icg/SE is on test_mode, "
            "which scan_en does not reach through buffers") in faults
    assert "u_rx.g_lane[0].u_ram.u_read_gate.u_icg/SE is on scan_en_n, an inverted scan_en" in faults
    assert ("u_rx.g_lane[1].u_ram.u_write_gate.u_icg/SE is on scan_en_gated, "
            "which scan_en does not reach through buffers") in faults
    assert any(fault.startswith("15 instances match") for fault in faults)
    assert faults[-1] == "11 of 15 SE pins on scan_en, through 0 to 2 buffers, 5 faults"


def test_top_partition_off_scan_en_fails():
    result = check(CASE / "pcs_top.v", TOP)
    assert result.returncode == 1
    assert "u_partition_2/scan_en is on test_mode" in result.stdout
    assert "5 of 6 scan_en pins on scan_en, through 0 to 1 buffers, 1 fault" in result.stdout


def test_clock_inverters_keep_their_polarity(tmp_path):
    """Run 64's partition reached two gates through six inverters, one of
    them a CKINVDCx16. A pair of clock inverters passes scan_en on, and a
    third inverts it."""
    netlist = tmp_path / "gates.v"
    netlist.write_text("""module gates (scan_en, clk);
  input scan_en;
  input clk;
  wire a;
  wire b;
  wire c;
  wire d;
  CKINVDCx16_ASAP7_75t_SL i0 (.A(scan_en), .Y(a));
  CKINVDCx16_ASAP7_75t_SL i1 (.A(a), .Y(b));
  INVx2_ASAP7_75t_SL i2 (.A(b), .Y(c));
  BUFx3_ASAP7_75t_SL i3 (.A(c), .Y(d));
  ICGx1_ASAP7_75t_R g0 (.CLK(clk), .ENA(1'b0), .SE(b), .GCLK());
  ICGx1_ASAP7_75t_R g1 (.CLK(clk), .ENA(1'b0), .SE(d), .GCLK());
endmodule
""")
    result = check(netlist, ["--instances", "^g[01]$", "--cell", "^ICGx", "--pin", "SE", "--expect", "2"])
    assert result.returncode == 1
    faults = [line.split(": ", 2)[2] for line in result.stdout.splitlines()]
    assert faults == ["g1/SE is on d, an inverted scan_en", "1 of 2 SE pins on scan_en, through 2 to 2 buffers, 1 fault"]


def test_unread_netlist_fails(tmp_path):
    cut = tmp_path / "pcs_partition.v"
    cut.write_text((CASE / "pcs_partition.v").read_text().replace("endmodule", ""))
    result = check(cut, PARTITION)
    assert result.returncode == 1
    assert "cannot read it" in result.stderr
    missing = check(tmp_path / "absent.v", PARTITION)
    assert missing.returncode == 1
    assert "missing or empty" in missing.stderr
