#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# masks.py : layers whose wiring an ECO changed
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from held_wires import design_vias, entries, net_shapes, read_technology, sections  # noqa: E402


def shapes(text, widths, vias):
    parts = sections(text)
    rules = {name: {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
             for name, body in entries(parts.get("NONDEFAULTRULES", (0, 0, ""))[2])}
    return {name: set(net_shapes(body, widths, rules, vias)) for name, body in entries(parts["NETS"][2])
            if "+ ROUTED" in body}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    eco_text = open(args.eco).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", base_text).group(1))
    _, vias = read_technology(args.tech_lef, units)
    vias.update(design_vias(sections(eco_text)["VIAS"][2]))
    order = re.findall(r"^LAYER (\S+)\n\s*TYPE (?:ROUTING|CUT)", open(args.tech_lef).read(), re.M)

    # Each drawn shape that is new or gone counts on its layer, metal and cut
    # layers alike.
    widths, _ = read_technology(args.tech_lef, units)
    base = shapes(base_text, widths, vias)
    eco = shapes(eco_text, widths, vias)
    changed = {}
    for name in sorted(set(base) | set(eco)):
        for layer, *_ in base.get(name, set()) ^ eco.get(name, set()):
            changed.setdefault(layer, set()).add(name)

    lines = ["Layers whose wiring the ECO changed, against the base's routed top", ""]
    lines.append(f"  {'layer':6} {'nets':>5}  state")
    for layer in order:
        nets = changed.get(layer, set())
        lines.append(f"  {layer:6} {len(nets):5d}  {'changed' if nets else 'unchanged'}")
    lines.append("")
    lines.append(f"  masks changed: {' '.join(layer for layer in order if layer in changed) or 'none'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
