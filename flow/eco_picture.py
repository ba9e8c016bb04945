#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_picture.py : rewired top with only the wiring that the ECO added
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

MARGIN_UM = 3.0


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no NETS section")
    return match


def entries(section):
    return dict(re.findall(r"^\s*- (\S+)(.*?;)\s*$", section, re.M | re.S))


# =============================================================================
# Wiring of one net
# =============================================================================

# A net's wiring as straight pieces, vias and patches. A piece is kept by
# layer and track, so that pieces which the ECO joined into one longer piece
# still match the old ones that they cover.
def wiring(name, body):
    pieces, vias, patches = {}, set(), set()
    routed = re.search(r"\+ ROUTED(.*?)(?:\s\+\s|;)", body, re.S)
    if not routed:
        return pieces, vias, patches
    for statement in re.split(r"\bNEW\b", routed.group(1)):
        tokens = [token for token in re.findall(r"\(|\)|[^\s()]+", statement) if token != "TAPER"]
        layer = tokens.pop(0)
        last = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last and x != last[0] and y != last[1]:
                    fail(f"{name} has a diagonal piece in '{statement.strip()}'")
                if last and y == last[1] and x != last[0]:
                    pieces.setdefault((layer, "x", y), []).append(tuple(sorted((last[0], x))))
                elif last and x == last[0] and y != last[1]:
                    pieces.setdefault((layer, "y", x), []).append(tuple(sorted((last[1], y))))
                last = (x, y)
            elif token == "RECT" and last:
                box = tokens[1:5]
                del tokens[:6]
                patches.add((layer, *last, *map(int, box)))
            elif last and not tokens:
                vias.add((layer, *last, token))
            else:
                fail(f"cannot read '{token}' of {name} in '{statement.strip()}'")
    return pieces, vias, patches


def subtract(spans, cover):
    left = []
    for low, high in spans:
        for cover_low, cover_high in sorted(cover):
            if cover_high <= low or cover_low >= high:
                continue
            if cover_low > low:
                left.append((low, cover_low))
            low = max(low, cover_high)
        if low < high:
            left.append((low, high))
    return left


# =============================================================================
# Added wiring
# =============================================================================

def added(name, base_body, eco_body):
    base_pieces, base_vias, base_patches = wiring(name, base_body)
    eco_pieces, eco_vias, eco_patches = wiring(name, eco_body)
    statements, points = [], []
    for (layer, axis, track), spans in sorted(eco_pieces.items()):
        for low, high in subtract(sorted(set(spans)), base_pieces.get((layer, axis, track), [])):
            if axis == "x":
                statements.append(f"{layer} ( {low} {track} ) ( {high} * )")
                points += [(low, track), (high, track)]
            else:
                statements.append(f"{layer} ( {track} {low} ) ( * {high} )")
                points += [(track, low), (track, high)]
    for layer, x, y, via in sorted(eco_vias - base_vias):
        statements.append(f"{layer} ( {x} {y} ) {via}")
        points.append((x, y))
    for layer, x, y, *box in sorted(eco_patches - base_patches):
        statements.append(f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, box))} )")
        points.append((x, y))
    return statements, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="routed DEF of the base top")
    parser.add_argument("--eco", type=Path, required=True, help="routed DEF of the rewired top")
    parser.add_argument("--nets", type=Path, required=True, help="the changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--area", type=Path, required=True, help="file for the view, in um")
    args = parser.parse_args()

    for path in (args.base, args.eco, args.nets):
        if not path.is_file():
            fail(f"{path} is missing")
    base_text = args.base.read_text()
    eco_text = args.eco.read_text()
    base = entries(nets_section(base_text, args.base).group(1))
    eco_match = nets_section(eco_text, args.eco)
    eco = entries(eco_match.group(1))
    changed = args.nets.read_text().split()
    missing = [name for name in changed if name not in eco]
    if missing:
        fail(f"{args.eco} has no net {' '.join(missing)}")

    # Each changed net keeps only its added wiring. Its pins are left out too,
    # because a marked net draws the pins of every old load.
    bodies = dict(eco)
    points = []
    count = 0
    for name in changed:
        statements, net_points = added(name, base.get(name, ""), eco[name])
        bodies[name] = " + USE SIGNAL" + (" + ROUTED " + "\n      NEW ".join(statements) if statements else "") + " ;"
        points += net_points
        count += len(statements)
    if not points:
        fail("the changed nets have no added wiring")

    nets = [f"    - {name}{body}" for name, body in bodies.items()]
    text = eco_text[:eco_match.start()] + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n" \
        + eco_text[eco_match.end():]
    text = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", text, flags=re.M | re.S)
    args.out.write_text(text)

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco_text).group(1))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    area = (min(xs) / units - MARGIN_UM, min(ys) / units - MARGIN_UM,
            max(xs) / units + MARGIN_UM, max(ys) / units + MARGIN_UM)
    args.area.write_text(" ".join(f"{value:.1f}" for value in area) + "\n")
    print(f"eco_picture: {count} added pieces, vias and patches on {len(changed)} changed nets, "
          f"view {' '.join(f'{value:.1f}' for value in area)} um")


if __name__ == "__main__":
    main()
