#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py : checked DRC windows and the spare clusters in them
# -----------------------------------------------------------------------------
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Windows of the sign-off run
# =============================================================================

def window_counts(report_path):
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    drc = json.loads(report_path.read_text()).get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{report_path} gives no count of checked windows in its drc notes")


# Each window's GDS holds the shapes that touch the window, with the rest of
# every cell that reaches into it. The window is the grid square that the most
# shapes touch, within 2 um. In run 25 that square was touched by 86% to 100%
# of a window's shapes and no other square by as many, and a square with few
# shapes of its own (beside a register file, say) was still found so.
def window_square(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    step = int(round(WINDOW_UM / layout.dbu))
    margin = int(round(2.0 / layout.dbu))
    squares = collections.Counter()
    shapes = 0
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            shapes += 1
            for column in range((box.left - margin) // step, (box.right + margin) // step + 1):
                for row in range((box.bottom - margin) // step, (box.top + margin) // step + 1):
                    squares[(column, row)] += 1
    ranked = squares.most_common(2) + [(None, 0)]
    if not shapes or ranked[0][1] < 0.8 * shapes or ranked[0][1] == ranked[1][1]:
        fail(f"{path} has no grid square that most of its shapes touch")
    return ranked[0][0]


# =============================================================================
# Spare cells of the routed layout
# =============================================================================

def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, spares = None, None, []
    in_components = False
    statement = ""
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers[:4]
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    statement = ""
                    if len(fields) > 2 and fields[0] == "-" and fields[1].startswith("spare_"):
                        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                        if not placed:
                            fail(f"{path}: spare cell {fields[1]} is not placed")
                        spares.append((fields[1], fields[2], int(placed.group(1)), int(placed.group(2)),
                                       placed.group(3)))
    if units is None or die is None:
        fail(f"{path} gives no units or die area")
    return units, die, spares


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the level's routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF files of the placed cells")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    checked, total = window_counts(args.report)
    units, die, spares = read_def(args.def_path)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    if columns * rows != total:
        fail(f"a die of {width} x {height} um has {columns * rows} windows of {WINDOW_UM:g} um, "
             f"the report counts {total}")

    drc = args.report.parent / "drc"
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if len(files) != checked:
        fail(f"{drc} holds {len(files)} window layouts, the report counts {checked}")
    squares = {window_square(path) for path in files}
    if len(squares) != checked:
        fail(f"{checked} window layouts cover only {len(squares)} grid squares")
    outside = [square for square in squares if not (0 <= square[0] < columns and 0 <= square[1] < rows)]
    if outside:
        fail(f"window at grid square {outside[0]} lies outside the die")

    name = json.loads(args.report.read_text())["name"]
    lines = [f"DRC windows of {name}",
             "Generated by flow/drc_windows.py from the sign-off run's DRC folder and the routed DEF.",
             "",
             f"Windows of {WINDOW_UM:g} um checked  {checked} of {total} ({100.0 * checked / total:.1f}%), "
             f"{columns} columns by {rows} rows",
             "",
             "Checked windows by row (row and column count from 0 at the die's lower left corner):"]
    for row in range(rows):
        picked = sorted(column for column, square_row in squares if square_row == row)
        top = min((row + 1) * WINDOW_UM, height)
        lines.append(f"  row {row:>2} (y {row * WINDOW_UM:g} to {top:g} um): "
                     f"{', '.join(map(str, picked)) if picked else 'none'}")

    # A spare cell counts as checked where its outline overlaps a checked window
    sizes = cell_sizes(args.lef)
    clusters = collections.defaultdict(lambda: [0, 0])
    for instance, master, x, y, orientation in spares:
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({instance})")
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = (x - die[0]) / units, (y - die[1]) / units
        touched = {(column, row)
                   for column in range(int(left // WINDOW_UM), int((left + cell_width) // WINDOW_UM) + 1)
                   for row in range(int(bottom // WINDOW_UM), int((bottom + cell_height) // WINDOW_UM) + 1)}
        cluster = clusters[instance.rsplit("_", 1)[0]]
        cluster[0] += 1
        cluster[1] += bool(touched & squares)

    lines.append("")
    if not clusters:
        lines.append(f"Spare clusters  0 (the routed DEF places no cell named spare_*)")
    else:
        inside = sum(1 for cells, seen in clusters.values() if seen == cells)
        partly = sum(1 for cells, seen in clusters.values() if 0 < seen < cells)
        lines.append(f"Spare clusters  {len(clusters)}, {inside} wholly and {partly} partly in checked windows")
        lines.append("")
        lines.append(f"  {'Cluster':24} {'Cells':>5} {'Checked':>7}")
        for cluster, (cells, seen) in sorted(clusters.items()):
            lines.append(f"  {cluster:24} {cells:>5} {seen:>7}")
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
