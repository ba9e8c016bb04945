#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : top level against its floorplan targets
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION  = 54.0      # percent of the band and west region at the floorplan
TOLERANCE    = 2.0       # percent either way
ASPECT       = (2.7, 3.3)
CHANNEL_MAX  = 12.0      # um between partitions
PARTITIONS   = 6
CLOCK_REACH  = 5.0       # um from the southwest corner
EDGE_REACH   = 1.0       # um from a pin to its edge
WEST_PORTS   = ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready",
                "pslverr", "pclk", "presetn", "rst_n", "scan_en", "test_mode",
                "scan_in", "scan_out")
SIGNAL_TOP   = 7         # M1 to M7
SLVT_SHARE   = 35.0      # percent of the top's own cells
PHYSICAL     = ("TAPCELL", "FILLER", "DECAP")
ROW_HEIGHT   = 0.27
SNAP         = 0.0005    # um


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    partitions = {}
    for match in re.finditer(r"- (u_partition_\d+) pcs_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        partitions[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units, match.group(4))
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in block.split(";"):
        name = re.search(r"- (\S+) \+ NET", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (M\d+)", item)
        supply = re.search(r"\+ USE (POWER|GROUND)", item)
        if name and place and layer and not supply:
            pins[name.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units, layer.group(1))
    return die, partitions, pins, read_rows(text, units)


def read_rows(text, units):
    extent = None
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        box = (x, y, x + count * step, y)
        extent = box if extent is None else (min(extent[0], box[0]), min(extent[1], box[1]),
                                             max(extent[2], box[2]), max(extent[3], box[3]))
    return [value / units for value in extent] if extent else None


def read_outline(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*=\s*(.*)", line)
        if match:
            figures[match.group(1)] = [float(value) for value in match.group(2).split()]
    return figures


def read_floorplan(path):
    text = Path(path).read_text()
    utilization = re.search(r"utilization ([\d.]+)% of band and west region", text)
    if not utilization:
        raise SystemExit(f"check_floorplan: no utilization line in {path}")
    return float(utilization.group(1))


def placement_area(path):
    match = re.search(r"north band ([\d.]+) x ([\d.]+) um, west region ([\d.]+) x ([\d.]+) um", Path(path).read_text())
    if not match:
        raise SystemExit(f"check_floorplan: no band and west region line in {path}")
    band_width, band_height, west_width, west_height = (float(value) for value in match.groups())
    return band_width * band_height + west_width * west_height


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def spare_cells(path):
    text = Path(path).read_text(errors="replace")
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    return re.findall(r"^\s*- (spare_\S+) (\S+)", block, re.M)


# Spare cells are left out of the share, as they are of utilization.
def slvt_share(path):
    text = Path(path).read_text(errors="replace")
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = re.findall(r"^\s*- (\S+) (\S+)", block, re.M)
    logic = [master for name, master in masters
             if not master.startswith(PHYSICAL) and master != "pcs_partition" and not name.startswith("spare_")]
    slvt = sum(1 for name in logic if name.endswith("_SL"))
    return 100.0 * slvt / len(logic), len(logic)


def read_pending(path):
    if not path or not Path(path).exists():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def edge_of(x, y, die):
    width, height = die[2], die[3]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get), min(distances.values())


# =============================================================================
# Checks
# =============================================================================

def check_outline(die, partitions, rows, outline):
    wrong = []
    frozen_die = outline.get("DIE_AREA", [])
    if len(frozen_die) != 4 or any(abs(a - b) > SNAP for a, b in zip(die, frozen_die)):
        wrong.append(f"die {die} differs from the frozen {frozen_die}")
    core = outline.get("CORE_AREA", [])
    if rows is None:
        wrong.append("the layout has no rows")
    elif len(core) == 4 and (abs(rows[0] - core[0]) > SNAP or abs(rows[1] - core[1]) > SNAP
                             or abs(rows[2] - core[2]) > SNAP or abs(rows[3] + ROW_HEIGHT - core[3]) > SNAP):
        wrong.append(f"rows span ({rows[0]}, {rows[1]}) to ({rows[2]}, {round(rows[3] + ROW_HEIGHT, 4)}), "
                     f"the frozen core {core}")
    origins = outline.get("TOP_PARTITION_ORIGINS", [])
    bottom = outline.get("TOP_PARTITION_BOTTOM", [None])[0]
    placed = sorted((x, y) for x, y, _ in partitions.values())
    if len(placed) != len(origins) or any(abs(x - frozen) > SNAP or bottom is None or abs(y - bottom) > SNAP
                                          for (x, y), frozen in zip(placed, origins)):
        wrong.append(f"partitions at {[x for x, _ in placed]}, y {sorted({y for _, y in placed})}, "
                     f"the frozen origins {origins}, y {bottom}")
    return wrong


def check(die, partitions, pins, utilization, partition_width):
    faults = {}

    if abs(utilization - UTILIZATION) > TOLERANCE:
        faults["top_starting_utilization"] = f"{utilization:.1f}% of band and west region, target {UTILIZATION:.0f}%"

    aspect = die[2] / die[3]
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults["top_aspect"] = f"outline {die[2]:.1f} x {die[3]:.1f} um is {aspect:.2f}:1"

    if len(partitions) != PARTITIONS:
        faults["top_partitions"] = f"{len(partitions)} partitions placed, {PARTITIONS} expected"
    else:
        row = sorted(partitions.values())
        if len({round(y, 3) for _, y, _ in row}) != 1:
            faults["top_partition_row"] = "partitions are not in one row"
        channels = [row[k + 1][0] - row[k][0] - partition_width for k in range(len(row) - 1)]
        if max(channels) > CHANNEL_MAX:
            faults["top_channels"] = f"widest channel {max(channels):.2f} um"
        names = [name for name, _ in sorted(partitions.items(), key=lambda item: item[1][0])]
        if names != [f"u_partition_{k}" for k in range(PARTITIONS)]:
            faults["top_partition_order"] = "partitions are not in order west to east"

    wrong = []
    for name, (x, y, layer) in pins.items():
        base = name.split("[")[0]
        edge, distance = edge_of(x, y, die)
        if base.startswith("mac_"):
            expected = "north"
        elif base.startswith("lane_"):
            expected = "south"
        elif base in WEST_PORTS:
            expected = "west"
        elif base == "clk":
            if x + y > CLOCK_REACH:
                wrong.append(f"clk at ({x:.2f}, {y:.2f}) is not at the southwest corner")
            continue
        else:
            wrong.append(f"{name} has no side")
            continue
        if edge != expected or distance > EDGE_REACH:
            wrong.append(f"{name} on the {edge} edge, expected {expected}")
        if int(layer[1:]) > SIGNAL_TOP:
            wrong.append(f"{name} on {layer}")
    if wrong:
        faults["top_pin_sides"] = f"{len(wrong)} pins off their side, first: {wrong[0]}"

    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--outline", required=True, help="make file with the frozen outline")
    parser.add_argument("--partition-width", type=float, required=True)
    parser.add_argument("--pending")
    parser.add_argument("--final-def", help="routed DEF for the SLVT share")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("SPARE_CELL_LEFS", "").split(),
                        help="cell LEFs that size the spare cells (default: $SPARE_CELL_LEFS)")
    arguments = parser.parse_args()

    die, partitions, pins, rows = read_def(arguments.def_file)
    utilization = read_floorplan(arguments.floorplan)
    faults = check(die, partitions, pins, utilization, arguments.partition_width)
    wrong = check_outline(die, partitions, rows, read_outline(arguments.outline))
    if wrong:
        faults["top_outline"] = "; ".join(wrong)
    pending = read_pending(arguments.pending)
    if arguments.final_def:
        share, count = slvt_share(arguments.final_def)
        print(f"check_floorplan: SLVT share {share:.1f}% of {count} cells")
        if share > SLVT_SHARE:
            faults["top_slvt_share"] = f"SLVT share {share:.1f}% of the top's own cells, limit {SLVT_SHARE:.0f}%"

    # Starting utilization comes from the netlist, before the spares exist.
    spares = spare_cells(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    unsized = sorted({master for _, master in spares if master not in sizes})
    if unsized:
        faults["top_spare_utilization"] = f"{len(spares)} spare cells, no LEF sizes {unsized[:3]}"
    spare_area = sum(sizes.get(master, 0.0) for _, master in spares)
    with_spares = utilization
    if spares:
        with_spares += 100.0 * spare_area / placement_area(arguments.floorplan)

    print(f"check_floorplan: die {die[2]:.2f} x {die[3]:.2f} um, {len(partitions)} partitions, "
          f"{len(pins)} pins, utilization {utilization:.1f}%")
    print(f"check_floorplan: utilization {utilization:.1f}% without spares, {with_spares:.1f}% with "
          f"{len(spares)} spare cells ({spare_area:.1f} um2)")
    failed = 0
    for key, text in sorted(faults.items()):
        if key in pending:
            print(f"OPEN  {key}: {text}")
        else:
            print(f"FAIL  {key}: {text}")
            failed += 1
    print(f"check_floorplan: {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
