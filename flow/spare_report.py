#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_report.py : spare cells by level, type and cluster
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

# =============================================================================
# Cluster contents
# =============================================================================

FUNCTIONS = {
    "nand":  ("NAND2x",),
    "nor":   ("NOR2x",),
    "inv":   ("INVx",),
    "buf":   ("BUFx",),
    "ao21":  ("AO21x", "OA21x"),
    "xor":   ("XOR2x", "XNOR2x"),
    "hold":  ("HB1xp", "HB2xp", "HB3xp", "HB4xp"),
    "flop":  ("DFFHQNx",),
    "tiehi": ("TIEHI",),
    "tielo": ("TIELO",),
}
LOGIC     = [name for name in FUNCTIONS if not name.startswith("tie")]
PHYSICAL  = ("TAPCELL", "FILLER", "DECAP")

# The top's south strip has no clock leaf, so its clusters hold no flop.
OMITTED   = {"south": ("flop",)}
SPARE     = re.compile(r"^spare_([a-z]+\d+)_([a-z0-9]+)$")


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# LEF and DEF
# =============================================================================

def read_lef(paths):
    cells = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"^\s*CLASS (\w+)", match.group(2), re.M)
            if size:
                cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                         "class": kind.group(1) if kind else ""}
    return cells


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units_match or not block:
        raise SystemExit(f"spare_report: {path} has no units or no COMPONENTS section")
    units = float(units_match.group(1))

    components = {}
    for item in block.group(1).split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", item)
        if not head:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not place:
            raise SystemExit(f"spare_report: {unescape(head.group(1))} is not placed")
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "x": float(place.group(1)) / units,
            "y": float(place.group(2)) / units,
            "orient": place.group(3),
        }

    clock_of = {}
    pins_of = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for item in nets.group(1).split(";\n"):
            name = re.match(r"\s*- (\S+)", item)
            if not name:
                continue
            connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            if not any(inst.startswith("spare_") for inst, _ in connections):
                continue
            net = {"name": unescape(name.group(1)), "length": wire_length(item) / units,
                   "cells": [unescape(inst) for inst, _ in connections]}
            for inst, pin in connections:
                if inst.startswith("spare_"):
                    pins_of.setdefault(unescape(inst), {})[pin] = net
                    if pin == "CLK":
                        clock_of[unescape(inst)] = net["name"]

    rows = [(float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        raise SystemExit(f"spare_report: {path} has no rows")
    row_height = min(b - a for a, b in zip(sorted({y for _, y, _ in rows}), sorted({y for _, y, _ in rows})[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    return components, clock_of, pins_of, core


# Length of a net's straight pieces, vias and patches aside
def wire_length(item):
    length = 0
    for statement in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
        points = re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length


def read_floorplan(path):
    figures = {}
    for key, value in re.findall(r"set ::floorplan\((\w+)\) \{([^}]*)\}", Path(path).read_text()):
        figures[key] = value
    for key in ("band_bottom", "band_top", "west_left", "west_right", "west_bottom", "partition_bottom"):
        if key not in figures:
            raise SystemExit(f"spare_report: {path} has no {key}")
    return {key: float(figures[key]) for key in
            ("band_bottom", "band_top", "west_left", "west_right", "west_bottom", "partition_bottom")}


# =============================================================================
# Areas
# =============================================================================

# Each area is (name, box, held to the distance). At the top, cells are
# sorted as the placed report sorts them, by their centres.
def areas_of(core, floorplan):
    if floorplan is None:
        return [("core", core, True)]
    left, bottom, right, top = core
    return [
        ("band", (left, floorplan["band_bottom"], right, floorplan["band_top"]), True),
        ("west", (floorplan["west_left"], floorplan["west_bottom"], floorplan["west_right"], floorplan["band_bottom"]), True),
        ("south", (left, bottom, right, floorplan["partition_bottom"]), True),
    ]


def area_of(x, y, floorplan):
    if floorplan is None:
        return "core"
    if y >= floorplan["band_bottom"]:
        return "band"
    if x <= floorplan["west_right"] and y >= floorplan["west_bottom"]:
        return "west"
    if y < floorplan["partition_bottom"]:
        return "south"
    return "channels"


# =============================================================================
# Report
# =============================================================================

def build(components, clock_of, pins_of, cells, core, floorplan, distance):
    faults = []
    lines = []
    areas = areas_of(core, floorplan)

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in cells})
    if unknown:
        faults.append(f"masters without LEF: {unknown[:5]}")
        return lines, faults

    def centre(item):
        width, height = cells[item["master"]]["size"]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return item["x"] + width / 2, item["y"] + height / 2

    # Clusters
    clusters = {}
    for name, item in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} does not name its cluster and function")
            continue
        cluster, function = match.groups()
        if function not in FUNCTIONS:
            faults.append(f"{name} has no known function")
            continue
        if not item["master"].startswith(FUNCTIONS[function]):
            faults.append(f"{name} is {item['master']}, not a {function}")
        clusters.setdefault(cluster, {})[function] = (name, item)

    if not clusters:
        faults.append("no spare cells in the layout")
    places = {}
    for cluster, members in sorted(clusters.items()):
        points = [centre(item) for _, item in members.values()]
        places[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        omitted = OMITTED.get(area_of(*places[cluster], floorplan), ())
        missing = [function for function in FUNCTIONS if function not in members and function not in omitted]
        if missing:
            faults.append(f"cluster {cluster} lacks {', '.join(missing)}")
        extra = [function for function in omitted if function in members]
        if extra:
            faults.append(f"cluster {cluster} holds {', '.join(extra)}, which its area leaves out")
        if "flop" in members and members["flop"][0] not in clock_of:
            faults.append(f"{members['flop'][0]} has no clock")

    # Own cells and distances
    own = {}
    own_area = {}
    spare_area = {}
    macro_area = 0.0
    for name, item in components.items():
        master = cells[item["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            continue
        if item["master"].startswith(PHYSICAL):
            continue
        x, y = centre(item)
        area = area_of(x, y, floorplan)
        if name.startswith("spare_"):
            spare_area[area] = spare_area.get(area, 0.0) + width * height
            continue
        own.setdefault(area, []).append((x, y))
        own_area[area] = own_area.get(area, 0.0) + width * height

    # Spare cells by type
    lines.append("Spare cells by type")
    lines.append(f"  {'function':10} {'cell':24} {'count':>6}")
    by_type = {}
    for members in clusters.values():
        for function, (_, item) in members.items():
            by_type.setdefault((function, item["master"]), 0)
            by_type[(function, item["master"])] += 1
    for (function, master), count in sorted(by_type.items(), key=lambda entry: list(FUNCTIONS).index(entry[0][0])):
        lines.append(f"  {function:10} {master:24} {count:6d}")
    logic_count = sum(count for (function, _), count in by_type.items() if function in LOGIC)
    total_own = sum(len(points) for points in own.values())
    lines.append(f"  {'total':35} {sum(by_type.values()):6d}")
    lines.append("")

    # Spare cells by cluster
    lines.append("Spare cells by cluster (centre of the cluster's cells, um)")
    lines.append(f"  {'cluster':10} {'area':8} {'x':>9} {'y':>9} {'cells':>6}  clock net of the flop")
    for cluster, (x, y) in sorted(places.items()):
        members = clusters[cluster]
        flop = members.get("flop", (None,))[0]
        lines.append(f"  {cluster:10} {area_of(x, y, floorplan):8} {x:9.2f} {y:9.2f} {len(members):6d}  "
                     f"{clock_of.get(flop, '-')}")
    lines.append("")

    # Spares that a change has wired in: a pin on a net other than the
    # cluster's ties. A spare drives at most 2D of wire (specification,
    # section 13.1).
    used = {}
    for cluster, members in clusters.items():
        ties = {f"spare_{cluster}_high", f"spare_{cluster}_low"}
        for function, (name, _) in members.items():
            nets = {pin: net for pin, net in pins_of.get(name, {}).items() if pin != "CLK" and net["name"] not in ties}
            if nets and not function.startswith("tie"):
                used[name] = (cluster, function, nets)
    lines.append(f"Spare cells used by a change (wire driven by a spare, rule {2 * distance:.1f} um)")
    if not used:
        lines.append("  none")
    for name, (cluster, function, nets) in sorted(used.items()):
        for pin, net in sorted(nets.items()):
            x, y = centre(components[name])
            farthest = max((abs(centre(components[cell])[0] - x) + abs(centre(components[cell])[1] - y)
                            for cell in net["cells"] if cell in components), default=0.0)
            lines.append(f"  {cluster:8} {name:24} {pin:3} {net['name']:22} wire {net['length']:6.1f} um  "
                         f"farthest pin {farthest:5.1f} um")
            output = pin in ("Y", "QN", "Q")
            if output and net["length"] > 2 * distance:
                faults.append(f"{name} drives {net['length']:.1f} um of wire, rule {2 * distance:.1f} um")
    spare_logic = [name for members in clusters.values() for function, (name, _) in members.items() if function in LOGIC]
    lines.append(f"  {len(used)} of {len(spare_logic)} spare logic cells used, {len(spare_logic) - len(used)} remain")
    touched = sorted({cluster for cluster, _, _ in used.values()})
    for cluster in touched:
        left = [function for function in LOGIC if function in clusters[cluster]
                and clusters[cluster][function][0] not in used]
        lines.append(f"  {cluster:8} remaining: {', '.join(left) or 'none'}")
    if touched:
        lines.append(f"  every logic cell of the other {len(clusters) - len(touched)} clusters remains")
    lines.append("")

    # Largest distance by area, and the fewest clusters that a cell has
    # within the rule, which bounds the size of a fix made in one place
    lines.append(f"Largest Manhattan distance from an own cell to a cluster (rule {distance:.1f} um)")
    lines.append(f"  {'area':10} {'cells':>7} {'clusters':>9} {'distance':>9} {'within':>7}  held")
    names = [area[0] for area in areas] + sorted(set(own) - {area[0] for area in areas})
    held = {area[0]: area[2] for area in areas}
    for area in names:
        points = own.get(area, [])
        inside = sum(1 for x, y in places.values() if area_of(x, y, floorplan) == area)
        worst = 0.0
        fewest = 0
        if points and places:
            distances = [[abs(x - cx) + abs(y - cy) for cx, cy in places.values()] for x, y in points]
            worst = max(min(row) for row in distances)
            fewest = min(sum(1 for value in row if value <= distance) for row in distances)
        rule = held.get(area, False)
        lines.append(f"  {area:10} {len(points):7d} {inside:9d} {worst:9.1f} {fewest:7d}  {'yes' if rule else 'no, reported'}")
        if rule and points and worst > distance:
            faults.append(f"{area}: a cell lies {worst:.1f} um from the nearest cluster, rule {distance:.1f} um")
        if rule and points and not inside:
            faults.append(f"{area}: no cluster")
    lines.append("  (within: the fewest clusters that any cell of the area has within the rule)")
    lines.append("")

    # Utilization
    lines.append("Utilization of this layout, repair and tree cells included (the starting utilization is "
                 "measured on the netlist)")
    if floorplan is None:
        left, bottom, right, top = core
        core_area = (right - left) * (top - bottom)
        taps = sum(cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1]
                   for item in components.values() if item["master"].startswith("TAPCELL"))
        without = own_area.get("core", 0.0) + macro_area + taps
        lines.append(f"  {'core':10} {'without spares':>15} {100 * without / core_area:6.1f}%  "
                     f"(SRAMs and taps counted, as the floorplan check counts them)")
        lines.append(f"  {'core':10} {'with spares':>15} {100 * (without + spare_area.get('core', 0.0)) / core_area:6.1f}%")
    else:
        placement = 0.0
        for name, (left, bottom, right, top), rule in areas:
            if rule:
                placement += (right - left) * (top - bottom)
        without = own_area.get("band", 0.0) + own_area.get("west", 0.0)
        spares = spare_area.get("band", 0.0) + spare_area.get("west", 0.0)
        lines.append(f"  {'band+west':10} {'without spares':>15} {100 * without / placement:6.1f}%")
        lines.append(f"  {'band+west':10} {'with spares':>15} {100 * (without + spares) / placement:6.1f}%")
    lines.append(f"  spare logic cells {logic_count} of {total_own} own cells ({100 * logic_count / max(total_own, 1):.2f}%)")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", help="the top's floorplan.tcl, which places the band and west region")
    parser.add_argument("--distance", type=float, default=os.environ.get("SPARE_DISTANCE"))
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.distance is None:
        raise SystemExit("spare_report: no distance rule (--distance or SPARE_DISTANCE)")

    components, clock_of, pins_of, core = read_def(arguments.def_file)
    cells = read_lef(arguments.lef)
    floorplan = read_floorplan(arguments.floorplan) if arguments.floorplan else None
    lines, faults = build(components, clock_of, pins_of, cells, core, floorplan, float(arguments.distance))

    lines = [f"Spare cells of {arguments.level}", ""] + lines
    lines += [""] + [f"FAIL: {fault}" for fault in faults] + [f"spare_report: {len(faults)} faults"]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
