#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : top outline, partition row, north band and west region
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
PARTITIONS   = 6
PARTITION    = "pcs_partition"
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
CORE_MARGIN  = 0.54    # die edge to core, two rows
SOUTH_GAP    = 5.0     # die edge to the partition row
CHANNEL      = 12.0    # widest channel between partitions
WEST_WIDTH   = 7.0     # core edge to partition 0
HALO_X       = 0.54    # rows stop short of the partitions, so rails miss
HALO_Y       = 0.27    # their obstructions
TAP_SHARE    = 0.012   # tap cells every 25 um of each row
FANOUT_CUT   = 32      # nets this wide (clock, resets, scan enable) join no group

# The band carries every long horizontal wire of the top (the register-slice
# buses, scan chains running back to partitions 0 and 1, scan_en and
# test_mode) on M2, M4 and M6 alone. Sized for its cells only, it overflowed
# at global routing by some 2,600 tracks; two more rows brought that under
# 100.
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


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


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

    # Partition row
    core_left = CORE_MARGIN
    core_bottom = CORE_MARGIN
    row_bottom = core_bottom + snap_up(SOUTH_GAP - CORE_MARGIN, ROW_HEIGHT)
    row_top = round(row_bottom + partition_height, 4)
    first_x = min((round(n * X_GRID, 4) for n in range(1, 100)),
                  key=lambda x: abs(x - core_left - WEST_WIDTH))
    pitch = snap_down(partition_width + CHANNEL, X_GRID)
    channel = round(pitch - partition_width, 4)
    origins = [round(first_x + index * pitch, 4) for index in range(PARTITIONS)]
    row_right = origins[-1] + partition_width

    # The east strip is as wide as the south strip.
    die_width = row_right + row_bottom
    core_width = snap_up(die_width - 2 * CORE_MARGIN, SITE_WIDTH)
    die_width = round(core_width + 2 * CORE_MARGIN, 4)

    # West region: under the band, as tall as its own cells need.
    west_width = round(first_x - HALO_X - core_left, 4)
    west_height = snap_up(need["west"] / west_width, ROW_HEIGHT)

    # North band over the whole core width.
    band_bottom = round(row_top + HALO_Y, 4)
    band_height = round(snap_up(need["band"] / core_width, ROW_HEIGHT) + BAND_ROUTING_ROWS * ROW_HEIGHT, 4)
    core_top = round(band_bottom + band_height, 4)
    die_height = round(core_top + CORE_MARGIN, 4)

    given = core_width * band_height + west_width * west_height
    total = sum(area.values()) * (1 + TAP_SHARE)
    utilization = total / given
    partition_cells = def_cell_area(args.partition_def, sizes)
    flat = (total + PARTITIONS * partition_cells) / (die_width * die_height)

    lines = [
        f"# own cells {len(cells) - PARTITIONS}, registers {sum(flops.values())}",
        f"# band cells {area['band']:.1f} um2, west cells {area['west']:.1f} um2 (scan twins counted)",
        f"# partition {partition_width} x {partition_height} um, channel {channel} um",
        f"# north band {core_width} x {band_height} um, west region {west_width} x {west_height} um",
        f"# utilization {100 * utilization:.1f}% of band and west region, {100 * flat:.1f}% flat over the die",
        f"export DIE_AREA  = 0 0 {die_width} {die_height}",
        f"export CORE_AREA = {core_left} {core_bottom} {round(core_left + core_width, 4)} {core_top}",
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
        ("west_right", round(first_x - HALO_X, 4)),
        ("west_bottom", round(band_bottom - west_height, 4)),
        ("partition_cell_area", round(partition_cells, 1)),
    ]
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/pcs_top/floorplan.py from the synthesized netlist\n")
        for key, value in geometry:
            out.write(f"set ::floorplan({key}) {{{value}}}\n")

    print(f"floorplan: {len(cells) - PARTITIONS} own cells, band {area['band']:.1f} um2, west {area['west']:.1f} um2")
    print(f"floorplan: die {die_width} x {die_height} um ({die_width / die_height:.2f}:1), channel {channel} um")
    print(f"floorplan: band {band_height} um, west region {west_width} x {west_height} um, "
          f"utilization {100 * utilization:.1f}%, flat {100 * flat:.1f}%")


if __name__ == "__main__":
    main()
