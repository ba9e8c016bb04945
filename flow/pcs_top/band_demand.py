#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# band_demand.py : horizontal wires across the north band by class
# -----------------------------------------------------------------------------
import argparse
import re
from collections import defaultdict
from pathlib import Path

# =============================================================================
# Settings
# =============================================================================

NORTH_FLOOR = 130.0      # um, pins above this are routed in the band
CUT_STEP    = 1.0        # um between vertical cut lines
FANOUT_CUT  = 32
PASS_CELLS  = ("BUF", "HB", "INV")
CLASSES     = ("scan", "access bus", "reset", "cfg/sts", "MAC", "clock", "other")


def lef_macros(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name != "pcs_partition":
                continue
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    pins[name][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.M):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    ports = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in block.split(";"):
        name = re.search(r"- (\S+) \+ NET", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        if name and place and "USE POWER" not in item and "USE GROUND" not in item:
            ports[name.group(1).replace("\\", "")] = (float(place.group(1)) / units, float(place.group(2)) / units)
    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in block.split(";\n"):
        head = re.match(r"\s*- (\S+)", item)
        if head:
            terms = re.findall(r"\( (\S+) (\S+) \)", item.split("+ ROUTED")[0])
            nets[head.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
    return components, ports, nets


# =============================================================================
# Classes
# =============================================================================

def module_of(inst):
    head = inst.split(".")[0]
    if head.startswith("u_"):
        return head
    if re.match(r"(band_reset|bridge_core_reset|partition_rst_n)", head):
        return "reset"
    return None


def cell_modules(nets, components):
    """Module of every register, and of other cells that of the nearest
    register, as the floorplan counts them."""
    labels = {inst: module_of(inst) for inst, (master, _, _) in components.items()
              if "DFF" in inst or master == "pcs_partition"}
    labels = {inst: label for inst, label in labels.items() if label}
    net_cells = defaultdict(list)
    cell_nets = defaultdict(list)
    for net, terms in nets.items():
        for inst, _ in terms:
            if inst != "PIN":
                net_cells[net].append(inst)
                cell_nets[inst].append(net)
    frontier = [inst for inst, label in labels.items()
                if components[inst][0] != "pcs_partition" and label != "reset"]
    while frontier:
        following = []
        for inst in frontier:
            for net in cell_nets[inst]:
                if len(net_cells[net]) > FANOUT_CUT:
                    continue
                for other in net_cells[net]:
                    if other not in labels:
                        labels[other] = labels[inst]
                        following.append(other)
        frontier = following
    return labels


def own_class(terms, components, labels):
    found = set()
    modules = set()
    for inst, pin in terms:
        if inst == "PIN":
            base = pin.split("[")[0]
            if base.startswith(("scan_", "test_mode")):
                found.add("scan")
            elif base.startswith("mac_"):
                found.add("MAC")
            continue
        master = components.get(inst, ("",))[0]
        module = labels.get(inst)
        if pin == "SE" or (master == "pcs_partition" and pin.startswith(("scan_", "test_mode"))):
            found.add("scan")
        elif pin == "CLK" or "clknet" in inst or "clock_" in inst:
            found.add("clock")
        elif master == "pcs_partition":
            base = pin.split("[")[0]
            if base == "rst_n":
                found.add("reset")
            elif base.startswith(("cfg_", "sts_")):
                found.add("cfg/sts")
            elif base.startswith("mac_"):
                found.add("MAC")
        elif module == "reset" or module == "u_core_reset_sync":
            found.add("reset")
        elif module and re.match(r"u_retime_\d$", module):
            found.add("MAC")
        if module and re.match(r"u_(slice_\d|bridge_core)$", module):
            modules.add(module)
    if len(modules) > 1 and not found - {"MAC"}:
        found = {"access bus"}
    for name in CLASSES:
        if name in found:
            return name
    return "other"


def classify(nets, components):
    """Class of each net, taken over the nets that buffers and inverters join.
    A scan input (SI) does not count, because stitching hangs it on a
    functional output."""
    labels = cell_modules(nets, components)
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    through = defaultdict(list)
    for net, terms in nets.items():
        for inst, _ in terms:
            if inst != "PIN" and components.get(inst, ("",))[0].startswith(PASS_CELLS):
                through[inst].append(net)
    for group in through.values():
        for net in group[1:]:
            parent[root(net)] = root(group[0])

    members = defaultdict(list)
    for net, terms in nets.items():
        members[root(net)].extend(
            term for term in terms
            if term[1] != "SI" and (term[0] == "PIN" or not components.get(term[0], ("",))[0].startswith(PASS_CELLS)))
    classes = {}
    for group, terms in members.items():
        loads = [term for term in terms if term[1] not in ("Q", "QN", "Y")]
        classes[group] = own_class(terms, components, labels) if loads else "scan"
    return {net: classes[root(net)] for net in nets}


# =============================================================================
# Demand
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--west-edge", type=float, default=7.0, help="um, east side of the west region")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes, macro_pins = lef_macros(args.lef)
    components, ports, nets = read_def(args.def_file)
    classes = classify(nets, components)
    width = max(x for x, _ in ports.values())

    spans = defaultdict(list)
    for net, terms in nets.items():
        if net in ("VDD", "VSS"):
            continue
        points, located = [], []
        for inst, pin in terms:
            if inst == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                    located.append((inst, pin))
                continue
            master, x, y = components[inst]
            if master in macro_pins:
                offset = macro_pins[master].get(pin)
                if offset:
                    points.append((x + offset[0], y + offset[1]))
                    located.append((inst, pin))
            else:
                cell = sizes.get(master, (0.0, 0.0))
                points.append((x + cell[0] / 2, y + cell[1] / 2))
                located.append((inst, pin))
        scan_points = [point for point, (_, pin) in zip(points, located) if pin == "SI"]
        points = [point for point, (_, pin) in zip(points, located) if pin != "SI"]
        north = [x for x, y in points if y > NORTH_FLOOR]
        if len(north) > 1 and max(north) > min(north):
            spans[classes[net]].append((min(north), max(north)))
        for x, y in scan_points:
            if y > NORTH_FLOOR and north:
                nearest = min(north, key=lambda other: abs(other - x))
                if nearest != x:
                    spans["scan"].append((min(x, nearest), max(x, nearest)))

    # Cuts start east of the west region, whose own wiring is not the band's.
    cuts = [CUT_STEP * step for step in range(int(args.west_edge / CUT_STEP) + 1, int(width / CUT_STEP))]
    lines = [f"{'class':12} {'nets':>6} {'length um':>10} {'mean':>7} {'peak':>6} {'peak at':>8}"]
    total = [0] * len(cuts)
    for name in CLASSES:
        crossing = [sum(1 for low, high in spans[name] if low < cut < high) for cut in cuts]
        total = [a + b for a, b in zip(total, crossing)]
        length = sum(high - low for low, high in spans[name])
        peak = max(crossing)
        lines.append(f"{name:12} {len(spans[name]):6d} {length:10.0f} {length / width:7.1f} {peak:6d} "
                     f"{cuts[crossing.index(peak)]:8.0f}")
    peak = max(total)
    lines.append(f"{'all':12} {sum(len(v) for v in spans.values()):6d} "
                 f"{sum(h - l for v in spans.values() for l, h in v):10.0f} "
                 f"{sum(total) / len(total):7.1f} {peak:6d} {cuts[total.index(peak)]:8.0f}")
    report = "\n".join(lines)
    print(report)
    if args.out:
        Path(args.out).write_text(report + "\n")


if __name__ == "__main__":
    main()
