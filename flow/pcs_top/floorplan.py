#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : top geometry and utilization in the frozen outline
# -----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION  = 0.54    # own cells, their scan twins and taps over band and west region
CEILING      = 0.56    # the frozen outline no longer holds the netlist
PARTITIONS   = 6
PARTITION    = "pcs_partition"
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
CHANNEL      = 12.0    # widest channel between partitions
HALO_X       = 0.54    # rows stop short of the partitions, so rails miss
HALO_Y       = 0.27    # their obstructions
TAP_SHARE    = 0.012   # tap cells every 25 um of each row
FANOUT_CUT   = 32      # nets this wide (clock, resets, scan enable) join no group

# The band carries every long horizontal wire of the top (the register-slice
# buses, scan chains running back to partitions 0 and 1, scan_en and
# test_mode) on M2, M4 and M6 alone. Sized for its cells only, it overflowed
# at global routing by some 2,600 tracks, and two more rows brought that
# under 100. With the MAC registers over their pins it still overflows at
# 54% by some 3,100 tracks, so the rows stay.
BAND_ROUTING_ROWS = 2

# Partition origins stay on a common multiple of the site and of the M3, M5
# and M7 track pitches (0.054, 0.036, 0.048, 0.064 um), so that the
# partition's vertical pins land on the top's own tracks.
X_GRID = 1.728

WEST_MODULES = ("u_apb_bridge", "u_bridge_core", "u_core_reset_sync")

# Each register is counted as the scan twin that scan insertion puts in.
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
    """Instances of the flat netlist with their master and nets."""
    cells = {}
    text = Path(path).read_text(errors="replace")
    body = text.split(";")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for statement in body:
        match = pattern.match(statement)
        if not match or match.group(1) in skip:
            continue
        name = match.group(2).lstrip("\\").strip()
        nets = re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        cells[name] = (match.group(1), [net.strip() for net in nets])
    return cells


def def_cell_area(path, sizes):
    """Cell and SRAM area of a placed DEF, without taps and fill."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    area = 0.0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            width, height = sizes[master]
            area += width * height
    return area


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_outline(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*=\s*(.*)", line)
        if match:
            figures[match.group(1)] = [float(value) for value in match.group(2).split()]
    keys = {"DIE_AREA", "CORE_AREA", "TOP_PARTITION_ORIGINS", "TOP_PARTITION_BOTTOM", "TOP_WEST_BOTTOM"}
    if not keys <= set(figures):
        print(f"floorplan: {path} lacks {sorted(keys - set(figures))}", file=sys.stderr)
        sys.exit(1)
    return figures


def group_of(name):
    head = name.split(".")[0]
    if head in WEST_MODULES:
        return "west"
    return "band"


def placed_area(cells, sizes):
    """Area of each group, each register counted as its scan twin."""
    area = Counter()
    flops = Counter()
    members = defaultdict(list)
    for name, (master, _) in cells.items():
        if master == PARTITION:
            continue
        width, height = sizes[master]
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = sizes[f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"]
            area[group_of(name)] += twin[0] * twin[1]
            flops[group_of(name)] += 1
            members[group_of(name)].append(name)
        else:
            members[None].append(name)
            area[None] += width * height

    # Logic takes the group of the nearest register.
    net_cells = defaultdict(list)
    for name, (master, nets) in cells.items():
        if master != PARTITION:
            for net in nets:
                net_cells[net].append(name)
    label = {name: group for group in ("west", "band") for name in members[group]}
    queue = deque(label)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            if len(net_cells[net]) > FANOUT_CUT:
                continue
            for other in net_cells[net]:
                if other not in label:
                    label[other] = label[name]
                    queue.append(other)
    for name in members[None]:
        master = cells[name][0]
        width, height = sizes[master]
        area[label.get(name, "band")] += width * height
    del area[None]
    return area, flops


# =============================================================================
# Outline
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-def", required=True, help="placed partition, for the flat figure")
    parser.add_argument("--outline", required=True, help="make file with the frozen outline")
    parser.add_argument("--out", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--tcl", required=True, help="geometry for the layout scripts")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    missing = sorted({master for master, _ in cells.values() if master not in sizes})
    if missing:
        print(f"floorplan: no LEF size for {missing[:5]}", file=sys.stderr)
        sys.exit(1)
    partitions = [name for name, (master, _) in cells.items() if master == PARTITION]
    if len(partitions) != PARTITIONS:
        print(f"floorplan: {len(partitions)} instances of {PARTITION}, expected {PARTITIONS}", file=sys.stderr)
        sys.exit(1)

    area, flops = placed_area(cells, sizes)
    need = {group: value * (1 + TAP_SHARE) / UTILIZATION for group, value in area.items()}
    partition_width, partition_height = sizes[PARTITION]

    # Frozen outline
    outline = read_outline(args.outline)
    die_width, die_height = outline["DIE_AREA"][2], outline["DIE_AREA"][3]
    core_left, core_bottom, core_right, core_top = outline["CORE_AREA"]
    core_width = round(core_right - core_left, 4)
    origins = outline["TOP_PARTITION_ORIGINS"]
    row_bottom = outline["TOP_PARTITION_BOTTOM"][0]
    row_top = round(row_bottom + partition_height, 4)
    channel = round(origins[1] - origins[0] - partition_width, 4)
    band_bottom = round(row_top + HALO_Y, 4)
    band_height = round(core_top - band_bottom, 4)
    west_right = round(origins[0] - HALO_X, 4)
    west_width = round(west_right - core_left, 4)
    west_bottom = outline["TOP_WEST_BOTTOM"][0]
    west_height = round(band_bottom - west_bottom, 4)

    given = core_width * band_height + west_width * west_height
    total = sum(area.values()) * (1 + TAP_SHARE)
    utilization = total / given
    partition_cells = def_cell_area(args.partition_def, sizes)
    flat = (total + PARTITIONS * partition_cells) / (die_width * die_height)

    # Band and west region that this netlist would take
    derived_cells = snap_up(need["band"] / core_width, ROW_HEIGHT)
    derived_band = round(derived_cells + BAND_ROUTING_ROWS * ROW_HEIGHT, 4)
    derived_west = snap_up(need["west"] / west_width, ROW_HEIGHT)

    faults = []
    if len(origins) != PARTITIONS:
        faults.append(f"the outline places {len(origins)} partitions, expected {PARTITIONS}")
    off_grid = [x for x in origins if abs(x / X_GRID - round(x / X_GRID)) > 1e-6]
    if off_grid:
        faults.append(f"partition origins {off_grid} are off the {X_GRID} um grid")
    if channel > CHANNEL:
        faults.append(f"channel {channel} um is wider than {CHANNEL} um")
    if utilization > CEILING:
        faults.append(f"utilization {100 * utilization:.1f}% in the frozen outline is over {100 * CEILING:.0f}%")
    west_utilization = area["west"] * (1 + TAP_SHARE) / (west_width * west_height)
    if west_utilization > CEILING:
        faults.append(f"the west region is {west_height} um tall, its cells take {100 * west_utilization:.1f}% "
                      f"of it, over {100 * CEILING:.0f}%")

    lines = [
        f"# own cells {len(cells) - PARTITIONS}, registers {sum(flops.values())}",
        f"# band cells {area['band']:.1f} um2, west cells {area['west']:.1f} um2 (scan twins counted)",
        f"# partition {partition_width} x {partition_height} um, channel {channel} um",
        f"# north band {core_width} x {band_height} um, west region {west_width} x {west_height} um",
        f"# utilization {100 * utilization:.1f}% of band and west region, {100 * flat:.1f}% flat over the die",
        f"# at {100 * UTILIZATION:.0f}% the band's cells need {derived_cells} um, {derived_band} um with "
        f"{BAND_ROUTING_ROWS} routing rows, and the west region's {derived_west} um",
        f"export DIE_AREA  = 0 0 {die_width} {die_height}",
        f"export CORE_AREA = {core_left} {core_bottom} {core_right} {core_top}",
        f"export MACRO_ROWS_HALO_X = {HALO_X}",
        f"export MACRO_ROWS_HALO_Y = {HALO_Y}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")

    geometry = [
        ("partition_origins", " ".join(f"{x}" for x in origins)),
        ("partition_bottom", row_bottom),
        ("partition_top", row_top),
        ("channel", channel),
        ("band_bottom", band_bottom),
        ("band_top", core_top),
        ("west_left", core_left),
        ("west_right", west_right),
        ("west_bottom", west_bottom),
        ("partition_cell_area", round(partition_cells, 1)),
    ]
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/pcs_top/floorplan.py from the frozen outline\n")
        for key, value in geometry:
            out.write(f"set ::floorplan({key}) {{{value}}}\n")

    print(f"floorplan: {len(cells) - PARTITIONS} own cells, band {area['band']:.1f} um2, west {area['west']:.1f} um2")
    print(f"floorplan: die {die_width} x {die_height} um ({die_width / die_height:.2f}:1), channel {channel} um")
    print(f"floorplan: band {band_height} um, west region {west_width} x {west_height} um, "
          f"utilization {100 * utilization:.1f}%, flat {100 * flat:.1f}%")
    print(f"floorplan: at {100 * UTILIZATION:.0f}% the band's cells need {derived_cells} um "
          f"({derived_band} um with the routing rows), the west region's {derived_west} um")
    for fault in faults:
        print(f"FAIL: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
