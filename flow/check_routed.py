#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_routed.py : SLVT share, utilization and clock of a routed level
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from pathlib import Path

from check_floorplan import read_lef

# =============================================================================
# Targets
# =============================================================================

SLVT_SHARE      = 0.35    # of cells, the switch's leakage budget
SLVT_SUFFIX     = "_SL"
UTILIZATION     = 0.54    # at the floorplan
GROWTH          = 0.10    # tree, repair and hold buffers up to the routed layout
SKEW            = 50.0    # ps, the partition's share of the 80 ps limit
INSERTION       = 600.0   # ps, clk pin to any sink
PHYSICAL_CELLS  = ("FILLER", "DECAP", "TAPCELL")
SINK_KINDS      = ("flop", "macro")
SRAM_CLOCK_PINS = 16      # read and write clock of the eight SRAMs
SRAM_CLOCK_SLEW = 227.0   # ps, the largest edge of the SRAM view's clock tables
SRAM_PIN_LATE   = 13.0    # ps, late arrival after the flops' mean at FF
HOLD_CORNER     = "fast"


# =============================================================================
# Readers
# =============================================================================

def read_components(path):
    text = Path(path).read_text(errors="replace")
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if body is None:
        raise SystemExit(f"check_routed: {path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(1), re.M)


def read_core(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?CORE_AREA\s*[:?]?=\s*(.*)", line)
        if match:
            left, bottom, right, top = (float(value) for value in match.group(1).split())
            return (right - left) * (top - bottom)
    raise SystemExit(f"check_routed: no CORE_AREA in {path}")


def read_arrivals(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"kind", "pin", "early", "late", "slew"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"check_routed: {path} has no column {', '.join(sorted(missing))}")
        rows = list(reader)
    return [(row["kind"], row["pin"], float(row["early"]), float(row["late"]), float(row["slew"])) for row in rows]


# =============================================================================
# Checks
# =============================================================================

# Spare cells are left out of utilization and of the SLVT share, and their
# utilization is given apart.
def check_cells(components, cells, core_area, figures):
    faults = []
    masters = [master for name, master in components if not name.startswith("spare_")]
    spares = [master for name, master in components if name.startswith("spare_")]
    logic = [name for name in masters
             if not name.startswith(PHYSICAL_CELLS) and not cells.get(name, {}).get("class", "").startswith("BLOCK")]
    slvt = sum(1 for name in logic if name.endswith(SLVT_SUFFIX))
    share = slvt / len(logic) if logic else 0.0
    figures["cells"] = str(len(logic))
    figures["slvt_cells"] = str(slvt)
    figures["slvt_share_pct"] = f"{100 * share:.1f}"
    if not logic:
        faults.append("the layout has no logic cells")
    elif share > SLVT_SHARE:
        faults.append(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE:.0f}%")

    unknown = sorted({name for name in masters + spares if name not in cells})
    if unknown:
        faults.append(f"masters without LEF: {unknown[:5]}")
    used = sum(cells[name]["size"][0] * cells[name]["size"][1]
               for name in masters if name in cells and not name.startswith(("FILLER", "DECAP")))
    spare_area = sum(cells[name]["size"][0] * cells[name]["size"][1] for name in spares if name in cells)
    utilization = used / core_area
    figures["utilization_pct"] = f"{100 * utilization:.1f}"
    figures["spare_cells"] = f"{len(spares)} ({spare_area:.1f} um2)"
    figures["with_spares_pct"] = f"{100 * (used + spare_area) / core_area:.1f}"
    low, high = UTILIZATION - 0.02, UTILIZATION + GROWTH
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
    return faults


# Arrivals are given as late (the timer's latest, as the insertion limit and
# the gate joins take them) or average (the middle of early and late, which
# the skew takes), and a range or offset never mixes the two.
def check_clock(corner, arrivals, figures):
    faults = []
    sinks = [(kind, pin, late, (early + late) / 2) for kind, pin, early, late, _ in arrivals if kind in SINK_KINDS]
    flops = [sink for sink in sinks if sink[0] == "flop"]
    macros = [sink for sink in sinks if sink[0] == "macro"]
    if not flops:
        return [f"{corner}: no flop among the clock sinks"]
    late_mean = sum(sink[2] for sink in flops) / len(flops)
    average_mean = sum(sink[3] for sink in flops) / len(flops)
    early = min(sinks, key=lambda sink: sink[3])
    late = max(sinks, key=lambda sink: sink[3])
    skew = late[3] - early[3]
    insertion = max(sink[2] for sink in sinks)

    spares = sum(1 for _, pin, _, _ in flops if pin.startswith("spare_"))
    figures[f"{corner}_sinks"] = f"{len(flops)} flops ({spares} of them spare), {len(macros)} SRAM clock pins"
    figures[f"{corner}_insertion_ps"] = (f"{min(sink[2] for sink in sinks):.1f} to {insertion:.1f} late, "
                                         f"{early[3]:.1f} to {late[3]:.1f} average")
    figures[f"{corner}_flop_mean_ps"] = f"{late_mean:.1f} late, {average_mean:.1f} average"
    figures[f"{corner}_skew_ps"] = f"{skew:.1f} average"
    figures[f"{corner}_earliest_sink"] = f"{early[1]} at {early[3]:.1f} ps average"
    figures[f"{corner}_latest_sink"] = f"{late[1]} at {late[3]:.1f} ps average"
    if macros:
        offsets = sorted((pin_late - late_mean, pin) for _, pin, pin_late, _ in macros)
        middles = sorted(middle - average_mean for _, _, _, middle in macros)
        figures[f"{corner}_sram_offset_ps"] = (f"{offsets[0][0]:+.1f} to {offsets[-1][0]:+.1f} late, "
                                               f"{middles[0]:+.1f} to {middles[-1]:+.1f} average")
        figures[f"{corner}_earliest_sram_pin"] = f"{offsets[0][1]} at {offsets[0][0] + late_mean:.1f} ps late"
        figures[f"{corner}_latest_sram_pin"] = f"{offsets[-1][1]} at {offsets[-1][0] + late_mean:.1f} ps late"
        if corner == HOLD_CORNER:
            for offset, pin in offsets:
                if offset > SRAM_PIN_LATE:
                    faults.append(f"{corner}: {pin} arrives {offset:+.1f} ps after the flops' mean late arrival, "
                                  f"over +{SRAM_PIN_LATE:.0f} ps")

    slews = [(pin, slew) for kind, pin, _, _, slew in arrivals if kind == "macro"]
    if slews:
        worst = max(slews, key=lambda entry: entry[1])
        figures[f"{corner}_sram_slew_ps"] = f"{worst[1]:.1f} at {worst[0]} (at most {SRAM_CLOCK_SLEW:.0f})"
        for pin, slew in slews:
            if slew > SRAM_CLOCK_SLEW:
                faults.append(f"{corner}: slew {slew:.1f} ps at {pin} is over {SRAM_CLOCK_SLEW:.0f} ps")

    if len(macros) != SRAM_CLOCK_PINS:
        faults.append(f"{corner}: {len(macros)} SRAM clock pins among the sinks, expected {SRAM_CLOCK_PINS}")
    if skew > SKEW:
        faults.append(f"{corner}: skew {skew:.1f} ps is over {SKEW:.0f} ps ({early[1]} at {early[3]:.1f}, "
                      f"{late[1]} at {late[3]:.1f}, average)")
    if insertion > INSERTION:
        faults.append(f"{corner}: insertion {insertion:.1f} ps is over {INSERTION:.0f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", required=True, help="make file with CORE_AREA")
    parser.add_argument("--arrivals", nargs="+", default=[], help="one TSV a corner, named clock_CORNER.tsv")
    parser.add_argument("--report")
    args = parser.parse_args()

    figures = {}
    faults = check_cells(read_components(args.def_file), read_lef(args.lef), read_core(args.core), figures)
    corners = [Path(path).stem.removeprefix("clock_") for path in args.arrivals]
    for corner, path in zip(corners, args.arrivals):
        faults.extend(check_clock(corner, read_arrivals(path), figures))
    if HOLD_CORNER not in corners:
        faults.append(f"no arrival table clock_{HOLD_CORNER}.tsv, so the SRAM clock pins' late offset is unchecked")

    lines = [f"{key:24} {value}" for key, value in figures.items()]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"check_routed: {len(faults)} faults")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
