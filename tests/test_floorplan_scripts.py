# -----------------------------------------------------------------------------
# test_floorplan_scripts.py : frozen outlines against small netlists
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CELLS_LEF = """
MACRO fakeregfile_64x64
  SIZE 20 BY 30 ;
END fakeregfile_64x64
MACRO pcs_partition
  SIZE 45 BY 80 ;
END pcs_partition
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BLOCKAGEx_ASAP7_75t_R
  SIZE 100 BY 10 ;
END BLOCKAGEx_ASAP7_75t_R
"""


def write(path, text):
    path.write_text(text)
    return path


def run(script, *words):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, words)],
                          capture_output=True, text=True)


# =============================================================================
# Partition
# =============================================================================

def partition_case(tmp_path, core):
    lines = ["module pcs_partition (clk);", "  input clk;"]
    lines += [f"  fakeregfile_64x64 u_ram_{index} (.clk(clk));" for index in range(8)]
    lines += [f"  DFFHQNx1_ASAP7_75t_R u_flop_{index} (.CLK(clk));" for index in range(100)]
    lines += ["endmodule"]
    netlist = write(tmp_path / "pcs_partition.v", "\n".join(lines) + "\n")
    lef = write(tmp_path / "cells.lef", CELLS_LEF)
    outline = write(tmp_path / "outline.mk", f"export DIE_AREA  = 0 0 {core[0] + 1.08} {core[1] + 1.08}\n"
                                             f"export CORE_AREA = 0.54 0.54 {core[0] + 0.54} {core[1] + 0.54}\n")
    return run("floorplan.py", "--netlist", netlist, "--lef", lef, "--outline", outline,
               "--out", tmp_path / "floorplan.rpt")


def test_partition_outline_that_holds_the_netlist_passes(tmp_path):
    result = partition_case(tmp_path, (100.0, 130.0))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "frozen core 100.0 x 130.0 um" in result.stdout


def test_partition_outline_too_small_fails(tmp_path):
    result = partition_case(tmp_path, (50.0, 121.5))
    assert result.returncode == 1
    assert "in the frozen core is over 56%" in result.stdout
    assert "the frozen core is 121.5 um tall, the macro stacks need 122.70 um" in result.stdout


# =============================================================================
# Top
# =============================================================================

def top_case(tmp_path, blocks):
    lines = ["module pcs_top (clk);", "  input clk;"]
    lines += [f"  pcs_partition u_partition_{index} (.clk(clk));" for index in range(6)]
    lines += [f"  BLOCKAGEx_ASAP7_75t_R u_band_{index} (.A(band_net));" for index in range(blocks)]
    lines += ["  DFFHQNx1_ASAP7_75t_R u_slice_0.state (.CLK(clk), .D(band_net));",
              "  DFFHQNx1_ASAP7_75t_R u_apb_bridge.state (.CLK(clk), .D(west_net));", "endmodule"]
    netlist = write(tmp_path / "pcs_top.v", "\n".join(lines) + "\n")
    lef = write(tmp_path / "cells.lef", CELLS_LEF)
    partition_def = write(tmp_path / "pcs_partition.def", "DIEAREA ( 0 0 ) ( 45000 80000 ) ;\n"
                          "COMPONENTS 1 ;\n - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    outline = write(tmp_path / "outline.mk", "export DIE_AREA  = 0 0 310 100\n"
                    "export CORE_AREA = 0.54 0.54 309.46 99.36\n"
                    "TOP_PARTITION_ORIGINS = 6.912 57.024 107.136 157.248 207.36 257.472\n"
                    "TOP_PARTITION_BOTTOM  = 5\n"
                    "TOP_WEST_BOTTOM       = 80\n")
    return run("pcs_top/floorplan.py", "--netlist", netlist, "--lef", lef, "--partition-def", partition_def,
               "--outline", outline, "--out", tmp_path / "floorplan.mk", "--tcl", tmp_path / "floorplan.tcl")


def test_top_outline_that_holds_the_netlist_passes(tmp_path):
    result = top_case(tmp_path, 1)
    assert result.returncode == 0, result.stdout + result.stderr


def test_top_outline_too_small_fails(tmp_path):
    result = top_case(tmp_path, 30)
    assert result.returncode == 1
    assert "in the frozen outline is over 56%" in result.stdout
