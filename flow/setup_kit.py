#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# setup_kit.py : macro list and run-time views of the ASAP7 kit
# -----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# The vendor withdrew the 128x64 1R1W register file. The 128x64 1RW RAM of the
# same kit is not part of this design either.
WITHDRAWN = ("fakeregfile_128x64", "fakeram7_128x64")
REQUIRED = ("fakeregfile_64x64",)


def fail(message):
    print(f"setup_kit: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(path):
    text = path.read_text(errors="replace")
    found = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = (
                use.group(1).upper() if use else "SIGNAL",
                direction.group(1).upper() if direction else "",
            )
        found[name] = {
            "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins,
        }
    return found


def liberty_pins(path):
    text = path.read_text(errors="replace")
    widths = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*([\w\[\]]+)\s*\)\s*\{", text):
        kind, name = match.groups()
        body = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        direction = direction.group(1).upper() if direction else ""
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
            width = widths.get(bus_type.group(1), 0) if bus_type else 0
            for bit in range(width):
                pins[f"{name}[{bit}]"] = direction
        else:
            pins[name] = direction
    return pins


def kit_listing(kit):
    lef_dir = kit / "lef"
    lib_dir = kit / "lib" / "NLDM"
    verilog_dir = kit / "verilog"
    if not lef_dir.is_dir():
        fail(f"no LEF folder in {kit}")

    macros = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        for name, view in lef_macros(lef).items():
            view["lef"] = lef
            macros[name] = view

    for name, view in macros.items():
        liberty = lib_dir / f"{name}.lib"
        view["lib"] = liberty if liberty.is_file() else None
        verilog = [path for path in sorted(verilog_dir.glob(f"{name}.*v"))] if verilog_dir.is_dir() else []
        view["verilog"] = verilog
    return macros


def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--kit", type=Path, default=Path(flow_home) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build") / "kit")
    parser.add_argument("--use", nargs="*", default=list(REQUIRED))
    args = parser.parse_args()

    macros = kit_listing(args.kit)
    if not macros:
        fail(f"no macros found in {args.kit / 'lef'}")

    # Listing of the installed kit
    print(f"{'macro':24} {'size um':>16}  lib  verilog")
    for name in sorted(macros):
        view = macros[name]
        size = "{:.3f} x {:.3f}".format(*view["size"]) if view["size"] else "?"
        mark = " withdrawn" if name in WITHDRAWN else ""
        lib = "yes" if view["lib"] else "no"
        verilog = "yes" if view["verilog"] else "no"
        print(f"{name:24} {size:>16}  {lib:3}  {verilog:7}{mark}")

    listed = {name: view for name, view in macros.items() if name not in WITHDRAWN}

    # Macros of the design
    for name in args.use:
        if name in WITHDRAWN:
            fail(f"{name} is withdrawn from the kit")
        if name not in listed:
            fail(f"{name} is missing from the kit at {args.kit}")
        if listed[name]["lib"] is None:
            fail(f"{name} has a LEF but no Liberty view")
        signal = {pin: direction for pin, (use, direction) in listed[name]["pins"].items()
                  if use == "SIGNAL"}
        timing = liberty_pins(listed[name]["lib"])
        if set(signal) != set(timing):
            only_lef = sorted(set(signal) - set(timing))[:5]
            only_lib = sorted(set(timing) - set(signal))[:5]
            fail(f"{name}: LEF and Liberty pins differ (LEF only {only_lef}, Liberty only {only_lib})")
        wrong = [pin for pin in signal if signal[pin] != timing[pin]]
        if wrong:
            fail(f"{name}: pin directions differ on {wrong[:5]}")

    # Run-time views
    out = args.out
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()
    for name in args.use:
        shutil.copy(listed[name]["lef"], out / "lef" / f"{name}.lef")
        shutil.copy(listed[name]["lib"], out / "lib" / f"{name}.lib")

    with open(out / "macros.txt", "w") as listing:
        for name in sorted(listed):
            use = "used" if name in args.use else "available"
            listing.write(f"{name} {use}\n")

    with open(out / "macros.mk", "w") as views:
        lefs = " ".join(str((out / "lef" / f"{name}.lef").resolve()) for name in args.use)
        libs = " ".join(str((out / "lib" / f"{name}.lib").resolve()) for name in args.use)
        views.write(f"KIT_MACRO_LEFS = {lefs}\n")
        views.write(f"KIT_MACRO_LIBS = {libs}\n")

    print(f"setup_kit: {len(listed)} macros listed, {len(macros) - len(listed)} left out, "
          f"views of {' '.join(args.use)} in {out}")


if __name__ == "__main__":
    main()
