#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : partition outline from the measured cell area
# -----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION  = 0.54    # cells, taps and macros over the core
ASPECT       = 2.1     # core height over width
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
CORE_MARGIN  = 0.54    # die edge to core, two rows
MACRO        = "fakeregfile_64x64"
STACK_DEPTH  = 4       # macros in each stack
TAP_SHARE    = 0.012   # tap cells every 25 um of each row

# Plain flops take their scan twin after the floorplan.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(path):
    counts = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            counts[match.group(1)] += 1
    return counts


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)

    # Measured area
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        print(f"floorplan: no LEF size for {missing[:5]}", file=sys.stderr)
        sys.exit(1)

    macro_count = counts.get(MACRO, 0)
    if macro_count != 2 * STACK_DEPTH:
        print(f"floorplan: {macro_count} instances of {MACRO}, expected {2 * STACK_DEPTH}", file=sys.stderr)
        sys.exit(1)

    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    for name, count in counts.items():
        if name == MACRO:
            continue
        width, height = sizes[name]
        cell_area += count * width * height
        stem, _, flavour = name.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            flops += count
            twin = sizes[f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"]
            scan_area += count * (twin[0] * twin[1] - width * height)

    macro_width, macro_height = sizes[MACRO]
    macro_area = macro_count * macro_width * macro_height
    placed_area = (cell_area + scan_area) * (1 + TAP_SHARE) + macro_area

    # Outline
    core_area = placed_area / UTILIZATION
    core_width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)
    stack_height = STACK_DEPTH * macro_height
    if core_height < stack_height + 10 * ROW_HEIGHT:
        core_height = snap(stack_height + 10 * ROW_HEIGHT, ROW_HEIGHT)
        core_width = snap(core_area / core_height, SITE_WIDTH)

    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    die_height = round(core_height + 2 * CORE_MARGIN, 4)
    utilization = placed_area / (core_width * core_height)

    with open(args.out, "w") as out:
        out.write(f"# cells {sum(counts.values()) - macro_count}, flops {flops}\n")
        out.write(f"# cell area {cell_area:.1f} um2, scan {scan_area:.1f} um2, macros {macro_area:.1f} um2\n")
        out.write(f"# core {core_width} x {core_height} um, utilization {100 * utilization:.1f}%\n")
        out.write(f"export DIE_AREA  = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} "
                  f"{round(CORE_MARGIN + core_width, 4)} {round(CORE_MARGIN + core_height, 4)}\n")

    print(f"floorplan: {sum(counts.values()) - macro_count} cells, {flops} flops, "
          f"cell area {cell_area:.1f} um2 (+{scan_area:.1f} scan), macros {macro_area:.1f} um2")
    print(f"floorplan: core {core_width} x {core_height} um at {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
