#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# held_wires.py : scratch layout for routing the changed nets alone
# -----------------------------------------------------------------------------
import argparse
import re
import sys

KEYWORDS = {"TAPER", "VIRTUAL", "RECT", "MASK", "STYLE", "TAPERRULE", "NEW", "ROUTED", "FIXED", "COVER"}


# =============================================================================
# Technology
# =============================================================================

def read_technology(path, units):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        body = "\n".join(line.split("#")[0] for line in match.group(2).splitlines())
        if re.search(r"TYPE ROUTING", body):
            widths[match.group(1)] = round(float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1)) * units)
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        shapes = []
        for layer, body in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2)):
            for box in re.findall(r"RECT ([-\d. ]+);", body):
                shapes.append((layer, *[round(float(value) * units) for value in box.split()]))
        vias[match.group(1)] = shapes
    return widths, vias


def design_vias(section):
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rects:
            vias[name] = [(layer, *map(int, box)) for layer, *box in rects]
            continue
        rule = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS) ([^+]*)", body))
        bottom, cut, top = rule["LAYERS"].split()
        cut_x, cut_y = map(int, rule["CUTSIZE"].split())
        space_x, space_y = map(int, rule["CUTSPACING"].split())
        rows, columns = map(int, rule["ROWCOL"].split())
        bottom_x, bottom_y, top_x, top_y = map(int, rule["ENCLOSURE"].split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = [(bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
                  (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut_x + space_x)
                y = -height // 2 + row * (cut_y + space_y)
                shapes.append((cut, x, y, x + cut_x, y + cut_y))
        vias[name] = shapes
    return vias


# =============================================================================
# Wiring of one net
# =============================================================================

def net_shapes(body, widths, rules, vias):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    rule = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = re.findall(r"\(|\)|[^\s();]+", re.split(r"\s\+\s", statement)[0])
        layer = tokens.pop(0)
        width = widths[layer] if "TAPER" in tokens else rule.get(layer, widths[layer])
        last = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if last:
                    shapes.append((layer, min(last[0], x) - extension, min(last[1], y) - extension,
                                   max(last[0], x) + extension, max(last[1], y) + extension))
                last = (x, y)
            elif token == "RECT":
                tokens.pop(0)
                box = [int(tokens.pop(0)) for _ in range(4)]
                tokens.pop(0)
                shapes.append((layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                tokens.pop(0)
            elif token in KEYWORDS:
                continue
            elif token in vias:
                shapes += [(name, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                           for name, x1, y1, x2, y2 in vias[token]]
            else:
                sys.exit(f"held_wires: cannot read '{token}' in {statement[:80]}")
    return shapes


def pin_shapes(body):
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    if not place:
        return []
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    shapes = []
    for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        x1, y1, x2, y2 = map(int, box)
        corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
                   "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2)}.get(orientation)
        if corners is None:
            sys.exit(f"held_wires: pin orientation {orientation} is not handled")
        shapes.append((layer, x + corners[0], y + corners[1], x + corners[2], y + corners[3]))
    return shapes


# =============================================================================
# Scratch layout and spliced wiring
# =============================================================================

# A net of the base that the binding names only as a new net keeps its wires
# and gets a branch from its old pin nearest to each new pin.
def branches(binding):
    lines = [line.split()[:4] for line in open(binding) if line.strip() and not line.startswith("#")]
    losing = {old for _, _, old, _ in lines}
    gaining = {}
    for instance, pin, _, new in lines:
        if new not in losing and not new.startswith("eco_"):
            gaining.setdefault(new, []).append((instance, pin))
    return gaining


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1\n", text, re.M | re.S):
        found[match.group(1)] = (match.start(), match.end(), match.group(3))
    return found


def entries(section):
    return re.findall(r"^\s*- (\S+)(.*?;)\s*$", section, re.M | re.S)


def overlaps(shape, window):
    return shape[1] < window[2] and shape[3] > window[0] and shape[2] < window[3] and shape[4] > window[1]


def scratch(args):
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias = read_technology(args.tech_lef, units)
    parts = sections(text)
    vias.update(design_vias(parts["VIAS"][2]))
    rules = {}
    for name, body in entries(parts.get("NONDEFAULTRULES", (0, 0, ""))[2]):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    changed = set(open(args.nets).read().split())
    gaining = branches(args.binding)

    # A gaining net is routed from its nearest old pin, whose cell is kept
    # clear of the net's own wires in the scratch layout.
    places = dict((name, (int(x), int(y))) for name, x, y in
                  re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", parts["COMPONENTS"][2], re.M))
    points = []
    kept = []
    clear = {}
    for name, body in entries(parts["NETS"][2]):
        if name not in changed:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        if name in gaining:
            new = gaining[name]
            old = [pin for pin in pins if pin not in new and pin[0] in places]
            target = places[new[0][0]]
            nearest = min(old, key=lambda pin: abs(places[pin[0]][0] - target[0]) + abs(places[pin[0]][1] - target[1]))
            pins = [nearest] + new
            x, y = places[nearest[0]]
            clear[name] = (x - units, y - units, x + 3 * units, y + 2 * units)
        kept.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
        points += [places[cell] for cell, _ in pins if cell in places]
    if len(kept) != len(changed):
        sys.exit(f"held_wires: {len(changed) - len(kept)} changed nets are not in {args.def_file}")
    margin = round(args.margin * units)
    window = (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
              max(x for x, _ in points) + margin, max(y for _, y in points) + margin)

    # Every other wire and pin in the window is held as a blockage, and so
    # are a gaining net's own wires away from its old pin.
    blockages = []
    for name, body in entries(parts["NETS"][2]):
        if "+ ROUTED" not in body or (name in changed and name not in gaining):
            continue
        shapes = [shape for shape in net_shapes(body, widths, rules, vias) if overlaps(shape, window)]
        if name in gaining:
            shapes = [shape for shape in shapes if not overlaps(shape, clear[name])]
        blockages += shapes
    for name, body in entries(parts["PINS"][2]):
        if "+ SPECIAL" not in body:
            blockages += [shape for shape in pin_shapes(body) if overlaps(shape, window)]

    with open(args.out, "w") as out:
        out.write(text[:parts["COMPONENTS"][0]])
        out.write(text[parts["COMPONENTS"][0]:parts["COMPONENTS"][1]])
        out.write(f"BLOCKAGES {len(blockages)} ;\n")
        for layer, x1, y1, x2, y2 in blockages:
            out.write(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
        out.write("END BLOCKAGES\n")
        out.write(text[parts["SPECIALNETS"][0]:parts["SPECIALNETS"][1]])
        out.write(f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
    print(f"held_wires: {len(changed)} nets to route, {len(blockages)} shapes held in a window of "
          f"{(window[2] - window[0]) / units:.1f} x {(window[3] - window[1]) / units:.1f} um")


# A branch lands on its net's old wires at the old pin. Repeated vias and
# patches are written once, and straight pieces on one track of M1 to M3 that
# meet or overlap become one piece, so that no shape of the net lies on
# another. Pieces above M3 are written as they were.
def merged(statements):
    kept = []
    pieces = {}
    for statement in statements:
        text = " ".join(statement.split())
        piece = re.fullmatch(r"(M[123]) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text)
        if piece:
            layer, x1, y1, x2, y2 = piece.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
            key = (layer, "y", y1) if y1 == y2 else (layer, "x", x1)
            low, high = (min(x1, x2), max(x1, x2)) if y1 == y2 else (min(y1, y2), max(y1, y2))
            pieces.setdefault(key, []).append([low, high])
        elif text not in kept:
            kept.append(text)
    for (layer, axis, fixed), spans in pieces.items():
        spans.sort()
        joined = [spans[0]]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        for low, high in joined:
            kept.append(f"{layer} ( {low} {fixed} ) ( {high} * )" if axis == "y" else f"{layer} ( {fixed} {low} ) ( * {high} )")
    return kept


def splice(args):
    text = open(args.routed).read()
    changed = set(open(args.nets).read().split())
    routed = {name: body for name, body in entries(sections(text)["NETS"][2]) if name in changed}
    open_nets = [name for name, body in routed.items()
                 if "+ ROUTED" not in body and len(re.findall(r"\( \S+ \S+ \)", body.split("+")[0])) > 1]
    if len(routed) != len(changed) or open_nets:
        sys.exit(f"held_wires: the scratch layout lacks the wiring of {open_nets or 'some changed nets'}")

    # The changed nets' entries of the rewired layout take their new wiring,
    # and a gaining net adds its branch to its old wiring.
    gaining = branches(args.binding)
    base = open(args.def_file).read()
    start, end, section = sections(base)["NETS"]
    nets = []
    for name, body in entries(section):
        if name in gaining:
            head, wiring = body.split("+ ROUTED", 1)
            statements = merged(re.split(r"\bNEW\b", wiring.rstrip(" ;\n")) +
                                re.split(r"\bNEW\b", routed[name].split("+ ROUTED", 1)[1].rstrip(" ;\n")))
            body = f"{head}+ ROUTED " + "\n      NEW ".join(statements) + " ;"
        elif name in routed:
            body = routed[name]
        nets.append(f"    - {name}{body}")
    with open(args.out, "w") as out:
        out.write(base[:start] + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n" + base[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--margin", type=float, default=8.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    splice(args) if args.routed else scratch(args)


if __name__ == "__main__":
    main()
