#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : partition utilization in the frozen outline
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
CEILING      = 0.56    # 2 points over the target, as at the top
PENDING_KEY  = "partition_starting_utilization"
ASPECT       = 2.1     # core height over width
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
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


def read_outline(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)", line)
        if match:
            figures[match.group(1)] = [float(value) for value in match.group(2).split()]
    if set(figures) != {"DIE_AREA", "CORE_AREA"}:
        print(f"floorplan: {path} lacks DIE_AREA or CORE_AREA", file=sys.stderr)
        sys.exit(1)
    return figures


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="make file with the frozen DIE_AREA and CORE_AREA")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="signoff/pending, whose listed misses print as open")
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

    # Outline that this netlist would take
    core_area = placed_area / UTILIZATION
    core_width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)
    stack_height = STACK_DEPTH * macro_height
    if core_height < stack_height + 10 * ROW_HEIGHT:
        core_height = snap(stack_height + 10 * ROW_HEIGHT, ROW_HEIGHT)
        core_width = snap(core_area / core_height, SITE_WIDTH)

    # Frozen outline
    outline = read_outline(args.outline)
    left, bottom, right, top = outline["CORE_AREA"]
    frozen_width = round(right - left, 4)
    frozen_height = round(top - bottom, 4)
    utilization = placed_area / (frozen_width * frozen_height)

    # A utilization over the ceiling misses the target. Where signoff/pending
    # lists the miss, it prints as open and the flow goes on.
    faults = []
    open_items = []
    if utilization > CEILING:
        text = f"utilization {100 * utilization:.1f}% in the frozen core is over {100 * CEILING:.0f}%"
        if PENDING_KEY in read_pending(args.pending):
            open_items.append(f"{PENDING_KEY}: {text}")
        else:
            faults.append(text)
    if frozen_height < stack_height + 10 * ROW_HEIGHT:
        faults.append(f"the frozen core is {frozen_height} um tall, the macro stacks need "
                      f"{stack_height + 10 * ROW_HEIGHT:.2f} um")

    with open(args.out, "w") as out:
        out.write(f"cells              {sum(counts.values()) - macro_count}\n")
        out.write(f"flops              {flops}\n")
        out.write(f"cell_area_um2      {cell_area:.1f}\n")
        out.write(f"scan_area_um2      {scan_area:.1f}\n")
        out.write(f"macro_area_um2     {macro_area:.1f}\n")
        out.write(f"frozen_core_um     {frozen_width} x {frozen_height}\n")
        out.write(f"utilization_pct    {100 * utilization:.1f}\n")
        out.write(f"derived_core_um    {core_width} x {core_height}\n")

    print(f"floorplan: {sum(counts.values()) - macro_count} cells, {flops} flops, "
          f"cell area {cell_area:.1f} um2 (+{scan_area:.1f} scan), macros {macro_area:.1f} um2")
    print(f"floorplan: frozen core {frozen_width} x {frozen_height} um at {100 * utilization:.1f}%, "
          f"{core_width} x {core_height} um at {100 * UTILIZATION:.0f}%")
    for item in open_items:
        print(f"OPEN: {item}")
    for fault in faults:
        print(f"FAIL: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
