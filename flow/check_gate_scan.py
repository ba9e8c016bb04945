#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_gate_scan.py : clock gates' test enable on scan_en
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""\\\S+                       # escaped name
                      |[A-Za-z_][A-Za-z0-9_$]*     # plain name
                      |\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+  # sized constant
                      |\d+                         # number
                      |[()\[\]{},;.:=#]
                      |\S""", re.VERBOSE)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# Cells that pass scan_en on unchanged or inverted, with their pins
BUFFERS = re.compile(r"^(BUF|HB)")
# The layout tool also rebuffers with the kit's clock inverters (CKINVDC).
INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFER_PINS = ("A", "Y")


class Unparsed(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse(path.read_text(errors="replace"), top)

    def parse(self, text, top):
        tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        found = False
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise Unparsed(f"'{tokens[position]}' outside a module")
            name = tokens[position + 1].lstrip("\\")
            end = tokens.index("endmodule", position)
            if top is None or name == top:
                if found:
                    raise Unparsed(f"module {name} is given twice")
                self.module(tokens[position + 2:end])
                found = True
            position = end + 1
        if not found:
            raise Unparsed(f"no module {top}" if top else "no module")

    def module(self, tokens):
        statements = split(tokens, ";")
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in DECLARATIONS:
                self.declaration(statement)
            elif head == "assign":
                self.assignment(statement)
            else:
                self.instance(statement)

    def declaration(self, statement):
        words = statement[1:]
        if words and words[0] in ("wire", "reg"):
            words = words[1:]
        if words[:1] == ["["]:
            words = words[words.index("]") + 1:]
        for name in split(words, ","):
            if len(name) != 1:
                raise Unparsed(" ".join(statement))
            if statement[0] in ("input", "output", "inout"):
                self.ports[name[0].lstrip("\\")] = statement[0]

    def assignment(self, statement):
        if "=" not in statement:
            raise Unparsed(" ".join(statement))
        split_at = statement.index("=")
        left = bits(statement[1:split_at])
        right = bits(statement[split_at + 1:])
        if len(left) != len(right):
            raise Unparsed(" ".join(statement))
        self.aliases.extend(zip(left, right))

    def instance(self, statement):
        cell = statement[0]
        rest = statement[1:]
        if rest[:1] == ["#"]:
            rest = rest[closing(rest, 1) + 1:]
        if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
            raise Unparsed(" ".join(statement))
        name = rest[0].lstrip("\\")
        pins = {}
        for connection in split(rest[2:-1], ","):
            if not connection:
                continue
            if connection[0] != "." or len(connection) < 4 or connection[2] != "(" or connection[-1] != ")":
                raise Unparsed(f"{name}: {' '.join(connection)}")
            pins[connection[1]] = bits(connection[3:-1])
        self.instances[name] = (cell, pins)


# Token list split at its top-level separators
def split(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def closing(tokens, start):
    depth = 0
    for position in range(start, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Unparsed(" ".join(tokens))


# A connection as a list of bits: a name, a bit of a name or a constant. A
# whole bus stays one entry under its name.
def bits(tokens):
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        return [bit for part in split(tokens[1:-1], ",") for bit in bits(part)]
    if len(tokens) == 1:
        return [tokens[0].lstrip("\\")]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"]
    raise Unparsed(" ".join(tokens))


def is_constant(bit):
    return "'" in bit or bit.isdigit()


# Every net that scan_en reaches through buffers and inverters, with its
# polarity and the number of cells on the way
def scan_nets(netlist, port):
    same = defaultdict(set)
    for left, right in netlist.aliases:
        same[left].add(right)
        same[right].add(left)
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            inputs = pins.get(BUFFER_PINS[0], [])
            outputs = pins.get(BUFFER_PINS[1], [])
            if len(inputs) == 1 and len(outputs) == 1:
                loads[inputs[0]].append((outputs[0], bool(INVERTERS.match(cell))))

    reached = {port: (False, 0)}
    pending = [port]
    while pending:
        net = pending.pop()
        inverted, depth = reached[net]
        steps = [(other, inverted, depth) for other in same[net]]
        steps += [(output, inverted != flips, depth + 1) for output, flips in loads[net]]
        for other, polarity, cells in steps:
            if other not in reached:
                reached[other] = (polarity, cells)
                pending.append(other)
            elif reached[other][0] != polarity:
                raise Unparsed(f"{other} is reached from {port} both inverted and not")
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", help="module to check, where the file holds several")
    parser.add_argument("--instances", required=True, help="regular expression of the instance names")
    parser.add_argument("--cell", required=True, help="regular expression of their cell")
    parser.add_argument("--pin", required=True, help="their test enable pin")
    parser.add_argument("--expect", type=int, required=True, help="number of instances")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    label = f"gate scan: {args.netlist}"
    if not args.netlist.is_file() or args.netlist.stat().st_size == 0:
        print(f"{label}: missing or empty", file=sys.stderr)
        sys.exit(1)
    try:
        netlist = Netlist(args.netlist, args.top)
        if netlist.ports.get(args.port) != "input":
            raise Unparsed(f"no input port {args.port}")
        reached = scan_nets(netlist, args.port)
    except (Unparsed, ValueError, IndexError) as error:
        print(f"{label}: cannot read it, {error}", file=sys.stderr)
        sys.exit(1)

    pattern = re.compile(args.instances)
    faults = []
    depths = []
    checked = sorted(name for name in netlist.instances if pattern.search(name))
    for name in checked:
        cell, pins = netlist.instances[name]
        net = pins.get(args.pin, [])
        if not re.search(args.cell, cell):
            faults.append(f"{name} is a {cell}")
        elif len(net) != 1:
            faults.append(f"{name}/{args.pin} is unconnected")
        elif is_constant(net[0]):
            faults.append(f"{name}/{args.pin} is tied to {net[0]}")
        elif net[0] not in reached:
            faults.append(f"{name}/{args.pin} is on {net[0]}, which {args.port} does not reach through buffers")
        elif reached[net[0]][0]:
            faults.append(f"{name}/{args.pin} is on {net[0]}, an inverted {args.port}")
        else:
            depths.append(reached[net[0]][1])
    if len(checked) != args.expect:
        faults.append(f"{len(checked)} instances match {args.instances}, {args.expect} expected")

    summary = f"{len(depths)} of {len(checked)} {args.pin} pins on {args.port}"
    if depths:
        summary += f", through {min(depths)} to {max(depths)} buffers"
    for fault in faults:
        print(f"{label}: {fault}")
    print(f"{label}: {summary}, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
