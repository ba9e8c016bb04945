#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cones.py : next-state cones of the changed registers
# -----------------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "wire", "assign"}


def read_netlist(path):
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name.lstrip("\\")
    return cells, drivers


def register(cells, name):
    for instance in cells:
        if instance.split("$")[0] == name:
            return instance
    sys.exit(f"cones: no register {name}")


# Each gate is printed once, with its inputs, down to registers and ports.
def cone(cells, drivers, net, depth, seen, lines, indent=2):
    instance = drivers.get(net)
    if instance is None:
        lines.append(f"{' ' * indent}{net}: port or constant")
        return
    cell, pins = cells[instance]
    inputs = {pin: name for pin, name in pins.items() if pin not in OUTPUTS}
    sequential = "DFF" in cell or "SDF" in cell
    text = "register" if sequential else " ".join(f"{pin}={name}" for pin, name in inputs.items())
    lines.append(f"{' ' * indent}{net} <- {instance} {cell} {text}")
    if sequential or instance in seen or depth == 0:
        return
    seen.add(instance)
    for name in inputs.values():
        cone(cells, drivers, name, depth - 1, seen, lines, indent + 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True)
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LABEL", "VERILOG"), required=True)
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    names = [line.split()[1] for line in open(args.changed) if line.startswith("register ")]
    if not names:
        sys.exit("cones: no changed register")

    for label, path in args.netlist:
        cells, drivers = read_netlist(path)
        for name in names:
            instance = register(cells, name)
            lines = [f"{label} {name} D"]
            cone(cells, drivers, cells[instance][1]["D"], args.depth, set(), lines)
            print("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
