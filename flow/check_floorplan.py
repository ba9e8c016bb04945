#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed partition against its floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION   = 0.54     # at the floorplan
GROWTH        = 0.10     # repair buffers and resizing up to placement
CHAINS        = 8
LANES         = 4
LANE_LAYERS   = {"M3", "M5"}
SUPPLY_LAYER  = "M6"
TOP_LAYER     = 6        # M1 to M6
CLOCK_REACH   = 1.0      # um from the middle of the south edge
SCAN_EN_LOADS = 64       # most pins that the scan_en port may drive directly
PASS_CELLS    = ("BUF", "INV", "CKINV", "HB")
EDGE_REACH    = 0.5      # um from a pin's origin to its edge
STACKS        = {"west": ("u_tx 0", "u_tx 1", "u_rx 0", "u_rx 1"),
                 "east": ("u_tx 3", "u_tx 2", "u_rx 3", "u_rx 2")}


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# Readers
# =============================================================================

def read_lef(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if size:
                cells[match.group(1)] = {
                    "size": (float(size.group(1)), float(size.group(2))),
                    "class": kind.group(1) if kind else "CORE",
                }
    return cells


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip().startswith("-")]
    return found


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)

    components = {}
    for item in parts.get("COMPONENTS", []):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in parts.get("PINS", []):
        name = unescape(re.match(r"-\s+(\S+)", item).group(1))
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = set(re.findall(r"\+\s+LAYER\s+(\w+)", item))
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for item in parts.get("NETS", []):
        name = unescape(re.match(r"-\s+(\S+)", item).group(1))
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]

    special_layers = set()
    for item in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))

    rows = read_rows(text, units)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


def read_rows(text, units):
    extent = None
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        box = (x, y, x + count * step, y)
        extent = box if extent is None else (min(extent[0], box[0]), min(extent[1], box[1]),
                                             max(extent[2], box[2]), max(extent[3], box[3]))
    return [value / units for value in extent] if extent else None


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# =============================================================================
# Checks
# =============================================================================

def check_outline(design, outline):
    faults = []
    die = [float(value) for value in outline["DIE_AREA"].split()]
    core = [float(value) for value in outline["CORE_AREA"].split()]
    if any(abs(placed - frozen) > 0.0005 for placed, frozen in zip(design["die"], die)):
        faults.append(f"die {design['die']} differs from the frozen outline {die}")
    rows = design["rows"]
    if rows is None:
        faults.append("the layout has no rows")
    elif abs(rows[0] - core[0]) > 0.0005 or abs(rows[1] - core[1]) > 0.0005 or abs(rows[2] - core[2]) > 0.0005:
        faults.append(f"rows start at ({rows[0]}, {rows[1]}) and end at x = {rows[2]}, "
                      f"the frozen core at ({core[0]}, {core[1]}) and x = {core[2]}")
    elif not core[3] - 0.27 - 0.0005 <= rows[3] <= core[3] - 0.27 + 0.0005:
        faults.append(f"the last row starts at y = {rows[3]}, the frozen core ends at {core[3]}")
    return faults


def check(design, cells, settings, report, logs=None, unmatched=None):
    faults = []
    figures = {}
    die = design["die"]
    components = design["components"]
    pins = design["pins"]

    core_left, core_bottom, core_right, core_top = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core_right - core_left) * (core_top - core_bottom)
    macros = {name: item for name, item in components.items()
              if cells.get(item["master"], {}).get("class", "").startswith("BLOCK")}

    # Placement and utilization
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in cells})
    if unknown:
        faults.append(f"masters without LEF: {unknown[:5]}")
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    # Spare cells are placed after the starting utilization is measured and
    # are held apart from it.
    used = 0.0
    spare_area = 0.0
    spare_count = 0
    for name, item in components.items():
        if item["master"] not in cells or item["master"].startswith(("FILLER", "DECAP")):
            continue
        area = cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1]
        if name.startswith("spare_"):
            spare_area += area
            spare_count += 1
        else:
            used += area
    utilization = used / core_area
    figures["core_um"] = f"{core_right - core_left:.3f} x {core_top - core_bottom:.3f}"
    figures["utilization_pct"] = f"{100 * utilization:.1f}"
    figures["spare_cells"] = f"{spare_count} ({spare_area:.1f} um2)"
    figures["with_spares_pct"] = f"{100 * (used + spare_area) / core_area:.1f}"
    if not UTILIZATION - 0.02 <= utilization <= UTILIZATION + GROWTH:
        faults.append(f"utilization {100 * utilization:.1f}% is outside "
                      f"{100 * (UTILIZATION - 0.02):.0f} to {100 * (UTILIZATION + GROWTH):.0f}%")

    # Macros: stacks, orientation and keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    if halo_x <= 0 or halo_y <= 0:
        faults.append("the flow sets no macro keep-out (MACRO_ROWS_HALO_X and _Y)")
    if len(macros) != 2 * LANES:
        faults.append(f"{len(macros)} macros, expected {2 * LANES}")
    middle = (die[0] + die[2]) / 2
    for side, slots in STACKS.items():
        for index, key in enumerate(slots):
            path, lane = key.split()
            name = next((n for n in macros if re.match(rf"{path}\W+g_lane\W+{lane}\W", n)), None)
            if name is None:
                faults.append(f"no macro for {path} lane {lane}")
                continue
            item = macros[name]
            width, height = cells[item["master"]]["size"]
            if item["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {item['status']}, not fixed")
            want = "FN" if side == "west" else "N"
            if item["orient"] != want:
                faults.append(f"{name} faces {item['orient']}, expected {want} (pins inward)")
            edge = core_left if side == "west" else core_right - width
            if abs(item["x"] - edge) > 0.01:
                faults.append(f"{name} is {abs(item['x'] - edge):.2f} um off the {side} edge")
            if (side == "west") != (item["x"] + width / 2 < middle):
                faults.append(f"{name} is not in the {side} stack")
    for side, slots in STACKS.items():
        heights = {key: macros[name]["y"] for key in slots for name in macros
                   if re.match(rf"{key.split()[0]}\W+g_lane\W+{key.split()[1]}\W", name)}
        transmit = [y for key, y in heights.items() if key.startswith("u_tx")]
        receive = [y for key, y in heights.items() if key.startswith("u_rx")]
        if transmit and receive and max(transmit) > min(receive):
            faults.append(f"a transmit macro of the {side} stack is above a receive macro")
    keepout = []
    for name, item in components.items():
        if name in macros or item["x"] is None or item["master"] not in cells:
            continue
        width, height = cells[item["master"]]["size"]
        for macro in macros.values():
            macro_width, macro_height = cells[macro["master"]]["size"]
            if (item["x"] < macro["x"] + macro_width + halo_x - 1e-3 and item["x"] + width > macro["x"] - halo_x + 1e-3
                    and item["y"] < macro["y"] + macro_height + halo_y - 1e-3
                    and item["y"] + height > macro["y"] - halo_y + 1e-3):
                keepout.append(name)
                break
    if keepout:
        faults.append(f"{len(keepout)} cells inside a macro keep-out, such as {keepout[0]}")

    # Pins by side
    west_inner = max((m["x"] + cells[m["master"]]["size"][0] for m in macros.values() if m["x"] < middle), default=die[0])
    east_inner = min((m["x"] for m in macros.values() if m["x"] > middle), default=die[2])
    for name, pin in pins.items():
        if pin["x"] is None and pin["use"] == "SIGNAL":
            faults.append(f"pin {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {SUPPLY_LAYER}")
            continue
        if name.startswith("lane_"):
            if abs(pin["y"] - die[1]) > EDGE_REACH:
                faults.append(f"lane pin {name} is not on the south edge")
            elif not west_inner <= pin["x"] <= east_inner:
                faults.append(f"lane pin {name} is not between the macro stacks")
            if not pin["layers"] <= LANE_LAYERS:
                faults.append(f"lane pin {name} is on {sorted(pin['layers'])}")
        elif name == "clk":
            if abs(pin["y"] - die[1]) > EDGE_REACH or abs(pin["x"] - middle) > CLOCK_REACH:
                faults.append(f"clk is at ({pin['x']}, {pin['y']}), not the middle of the south edge")
        elif abs(pin["y"] - die[3]) > EDGE_REACH:
            faults.append(f"pin {name} is not on the north edge")
    lane_order = []
    for lane in range(LANES):
        xs = [pin["x"] for name, pin in pins.items()
              if re.fullmatch(rf"lane_(tx|rx)_(valid|ready|slip)\[{lane}\]", name)]
        lane_order.append(sum(xs) / len(xs) if xs else None)
    if None not in lane_order and lane_order != sorted(lane_order):
        faults.append("lane pins are not in lane order from west to east")

    # Routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        number = layer_number(settings.get(key, ""))
        if number is None or number > TOP_LAYER:
            faults.append(f"{key} = {settings.get(key)} is outside M1 to M{TOP_LAYER}")
    high = sorted(layer for layer in design["special_layers"] | {l for p in pins.values() for l in p["layers"]}
                  if (layer_number(layer) or 0) > TOP_LAYER)
    if high:
        faults.append(f"shapes on {high}, above M{TOP_LAYER}")

    # Scan chains
    faults.extend(check_chains(design, figures))

    # Flow report
    if report is not None:
        text = Path(report).read_text()
        check_text = text.split("check_setup:", 1)[1].split("\n\n", 1)[0].strip() if "check_setup:" in text else None
        if check_text is None:
            faults.append("the placement report has no check_setup section")
        elif check_text:
            faults.append(f"check_setup reports: {check_text.splitlines()[0]}")
        supplies = re.search(r"supply pins without a net: (\d+)", text)
        if supplies is None or int(supplies.group(1)):
            faults.append("supply pins without a net in the placement report")
        legality = re.search(r"placement check: (.*)", text)
        if legality is None or legality.group(1).strip() != "clean":
            faults.append(f"placement check: {legality.group(1) if legality else 'not run'}")

    # Constraints that match nothing, in any step of the flow
    for log in sorted(Path(logs).glob("*.log")) if logs else []:
        for line in log.read_text(errors="replace").splitlines():
            if re.search(unmatched, line):
                faults.append(f"{log.name}: {line.strip()}")

    return faults, figures


def check_chains(design, figures):
    faults = []
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    # Spare flops stay off the chains, plain and with D tied.
    spares = [name for name, item in components.items()
              if name.startswith("spare_") and item["master"].startswith(("DFF", "SDFH"))]
    figures["spare_flops"] = f"{len(spares)} off the chains"
    scan_spares = [name for name in spares if components[name]["master"].startswith("SDFH")]
    if scan_spares:
        faults.append(f"{len(scan_spares)} spare flops have scan, such as {scan_spares[0]}")
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH") and name not in spares}
    plain = [name for name, item in components.items() if item["master"].startswith("DFF") and name not in spares]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    def reached(net, chain):
        # Follow buffers and inverters that repair put into a shift path.
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets[current]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(None)
                elif pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and inst in components and components[inst]["master"].startswith(PASS_CELLS):
                    queue.append(pin_net.get((inst, "Y")))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            found = reached(net, chain) if net else []
            if found == [None]:
                break
            if len(found) != 1 or found[0] in seen:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            seen.add(found[0])
            length += 1
            net = pin_net.get((found[0], "QN"))
        lengths.append(length)

    missing = len(flops - seen)
    figures["chains"] = " ".join(str(length) for length in lengths)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are unbalanced: {lengths}")

    loads = [term for term in nets.get(pin_net.get(("PIN", "scan_en")), []) if term[0] != "PIN"]
    figures["scan_en_port_loads"] = str(len(loads))
    if len(loads) > SCAN_EN_LOADS:
        faults.append(f"scan_en drives {len(loads)} pins without a buffer tree")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="make file with the frozen DIE_AREA and CORE_AREA")
    parser.add_argument("--report")
    parser.add_argument("--logs")
    parser.add_argument("--unmatched", help="pattern of the timer's warning on a constraint that matches nothing")
    args = parser.parse_args()
    if args.logs and not args.unmatched:
        parser.error("--logs needs --unmatched")

    design = read_def(args.def_file)
    cells = read_lef(args.lef)
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    outline = read_config(args.outline)
    settings.update(outline)
    faults, figures = check(design, cells, settings, args.report, args.logs, args.unmatched)
    faults = check_outline(design, outline) + faults

    for key, value in figures.items():
        print(f"{key:20} {value}")
    kinds = {}
    for fault in faults:
        kind = re.sub(r"\S*\[\d+\]\S*|\d+(\.\d+)?", "#", fault)
        kinds.setdefault(kind, []).append(fault)
    for kind, items in kinds.items():
        more = f" (and {len(items) - 1} more like it)" if len(items) > 1 else ""
        print(f"FAIL: {items[0]}{more}")
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
