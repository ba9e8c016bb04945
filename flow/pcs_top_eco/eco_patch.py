#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional patch from two synthesized netlists
# -----------------------------------------------------------------------------
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# =============================================================================
# Settings
# =============================================================================

# Random values only find candidates and cross-check the changed list. A
# decode of ten address bits can agree with another net on every vector, so
# no net is reused on its values alone. Each leaf gets one word per block,
# and the skewed blocks make rare terms show more often.
BLOCK_BITS       = 1024
SKEWS            = (2, 3, 4, 5, 6, 8)     # words ANDed for a share of 1/2**N, and its complement
WIDTH            = BLOCK_BITS * (1 + 2 * len(SKEWS))
MASK             = (1 << WIDTH) - 1
BLOCK_MASK       = (1 << BLOCK_BITS) - 1

# A routed net whose structure differs from the patch net's is reused once a
# truth table over the leaves of both proves the two equal.
MAX_PROOF_LEAVES = 20
MAX_CHOICES      = 64

HELD_PORTS       = {"scan_en": 0}
FLOP_DATA        = "D"
PREFIX           = "eco"


# =============================================================================
# Liberty functions
# =============================================================================

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M)
            outputs, inputs = {}, []
            groups = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body, re.M))
            for position, group in enumerate(groups):
                group_end = groups[position + 1].start() if position + 1 < len(groups) else len(body)
                group_body = body[group.end():group_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body)
                if not direction:
                    continue
                pin_name = group.group(2)
                if direction.group(1) == "output":
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", group_body, re.M)
                    outputs[pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin_name)
            combinational = bool(outputs) and not sequential and all(outputs.values())
            cells[match.group(1)] = {"outputs": outputs, "inputs": inputs, "combinational": combinational}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "(" + " | ".join(terms) + ")"

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda v, MASK=MASK: {body}", {"MASK": MASK})


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.aliases = {}
        self.parse(list(tokenize(Path(path).read_text())))
        self.drivers = {}

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token[1] != value:
                raise ValueError(f"expected {value!r}, read {token[1]!r}")

        def bits(name, ranges):
            if not ranges:
                return [name]
            high, low = ranges
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        def net_expression():
            token = take()
            if token == ("mark", "{"):
                result = []
                while True:
                    result += net_expression()
                    if take()[1] == "}":
                        return result
            if token[0] == "const":
                width, _, literal = token[1].partition("'")
                base = {"b": 2, "h": 16, "d": 10}[literal[0].lower()]
                number = int(literal[1:].replace("_", ""), base)
                return [f"1'b{number >> bit & 1}" for bit in reversed(range(int(width)))]
            name = token[1]
            if tokens[position] == ("mark", "["):
                take()
                high = int(take()[1])
                if tokens[position] == ("mark", ":"):
                    take()
                    low = int(take()[1])
                    expect("]")
                    return bits(name, (high, low))
                expect("]")
                return [f"{name}[{high}]"]
            return [name] if name not in self.buses else bits(name, self.buses[name])

        self.buses = {}
        while position < len(tokens):
            kind, value = take()
            if value == "module":
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "wire", "inout"):
                ranges = None
                if tokens[position] == ("mark", "["):
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    ranges = (high, low)
                while True:
                    name = take()[1]
                    if ranges:
                        self.buses[name] = ranges
                    if value == "input":
                        self.inputs += bits(name, ranges)
                    elif value == "output":
                        self.outputs += bits(name, ranges)
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = net_expression()
                expect("=")
                right = net_expression()
                expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                break
            elif kind == "name":
                master = value
                name = take()[1]
                expect("(")
                pins = {}
                while tokens[position] != ("mark", ")"):
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if tokens[position] == ("mark", ")"):
                        take()
                        connected = []
                    else:
                        connected = net_expression()
                        expect(")")
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for index, net in enumerate(reversed(connected)):
                            pins[f"{pin}[{index}]"] = net
                    if tokens[position] == ("mark", ","):
                        take()
                take()
                expect(";")
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, cells):
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"] if master in cells else None
            for pin, net in pins.items():
                net = self.resolve(net)
                base_pin = pin.split("[")[0]
                if outputs is not None and base_pin in outputs or outputs is None and self.is_output(master, pin):
                    self.drivers[net] = (name, pin)

    def is_output(self, master, pin):
        return self.black_box_outputs.get(master, {}).get(pin.split("[")[0], False)


# =============================================================================
# Cell functions
# =============================================================================

class Function:
    """Logic of one output pin: its random-vector evaluator, whether it only
    passes or inverts its one input, and its groups of interchangeable pins."""

    def __init__(self, text, inputs):
        self.text = re.sub(r"\s+", "", text)
        self.inputs = inputs
        self.evaluate = compile_function(text)
        rows = 1 << len(inputs)
        table_mask = (1 << rows) - 1
        patterns = {}
        for index, pin in enumerate(inputs):
            pattern = 0
            for row in range(rows):
                if row >> index & 1:
                    pattern |= 1 << row
            patterns[pin] = pattern
        table = self.evaluate(patterns) & table_mask
        self.passes = len(inputs) == 1 and table == patterns[inputs[0]]
        self.inverts = len(inputs) == 1 and table == patterns[inputs[0]] ^ table_mask
        self.groups = []
        for pin in inputs:
            for group in self.groups:
                swapped = dict(patterns)
                swapped[pin], swapped[group[0]] = patterns[group[0]], patterns[pin]
                if self.evaluate(swapped) & table_mask == table:
                    group.append(pin)
                    break
            else:
                self.groups.append([pin])


# =============================================================================
# Random simulation and structure
# =============================================================================

def leaf_value(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = generator.getrandbits(BLOCK_BITS)
    for skew in SKEWS:
        word = BLOCK_MASK
        for _ in range(skew):
            word &= generator.getrandbits(BLOCK_BITS)
        value = (value << BLOCK_BITS) | word
        value = (value << BLOCK_BITS) | (word ^ BLOCK_MASK)
    return value


def register_key(name):
    return name.split("$")[0]


class Model:
    """Random values and structural keys of a netlist's nets. Leaves are
    ports, register outputs and block outputs, named alike in every netlist.
    A structural key ignores cell size, threshold voltage, buffers, inverter
    pairs and the order of interchangeable pins, so equal keys mean equal
    functions."""

    # Inverted keys, shared by every model, so that an inverter pair cancels
    inverse = {}

    def __init__(self, netlist, cells, functions):
        self.netlist, self.cells, self.functions = netlist, cells, functions
        self.values, self.shapes, self.leaf_keys, self.supports = {}, {}, {}, {}
        for port in netlist.inputs:
            key = f"port {port}"
            self.leaf_keys[port] = key
            held = HELD_PORTS.get(port)
            self.values[port] = leaf_value(key) if held is None else MASK if held else 0
            self.shapes[port] = hash(("leaf", key)) if held is None else hash(("constant", held))
        self.values["1'b0"], self.values["1'b1"] = 0, MASK
        self.shapes["1'b0"], self.shapes["1'b1"] = hash(("constant", 0)), hash(("constant", 1))

    def is_register(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell["combinational"] and FLOP_DATA in cell["inputs"]

    def is_leaf(self, net):
        driver = self.netlist.drivers.get(self.netlist.resolve(net))
        return driver is None or not self.cells[self.netlist.instances[driver[0]][0]]["combinational"]

    def sources(self, name):
        master, pins = self.netlist.instances[name]
        return [self.netlist.resolve(pins.get(pin, "1'b0")) for pin in self.cells[master]["inputs"]]

    def evaluate(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if not self.cells[master]["combinational"]:
                owner = register_key(name) if self.is_register(master) else name
                key = f"{owner} {pin}"
                self.values[current] = leaf_value(key)
                self.shapes[current] = hash(("leaf", key))
                self.leaf_keys[current] = key
                stack.pop()
                continue
            sources = self.sources(name)
            missing = [source for source in sources if source not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError(f"loop through {current}")
                stack += missing
                continue
            inputs = dict(zip(self.cells[master]["inputs"], sources))
            for output_pin in self.cells[master]["outputs"]:
                if output_pin not in pins:
                    continue
                function = self.functions[(master, output_pin)]
                output = self.netlist.resolve(pins[output_pin])
                self.values[output] = function.evaluate({pin: self.values[net] for pin, net in inputs.items()})
                if function.passes:
                    self.shapes[output] = self.shapes[inputs[function.inputs[0]]]
                elif function.inverts:
                    inner = self.shapes[inputs[function.inputs[0]]]
                    self.shapes[output] = self.inverse.get(inner, hash(("not", inner)))
                    self.inverse[self.shapes[output]] = inner
                else:
                    groups = tuple(tuple(sorted(self.shapes[inputs[pin]] for pin in group))
                                   for group in function.groups)
                    self.shapes[output] = hash((function.text, groups))
            stack.pop()
        return self.values[net], self.shapes[net]

    def support(self, net):
        """Leaves of a net's cone, or None past MAX_PROOF_LEAVES."""
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.leaf_keys:
                self.supports[current] = frozenset([self.leaf_keys[current]])
            elif current in ("1'b0", "1'b1"):
                self.supports[current] = frozenset()
            else:
                sources = self.sources(self.netlist.drivers[current][0])
                missing = [source for source in sources if source not in self.supports]
                if missing:
                    stack += missing
                    continue
                parts = [self.supports[source] for source in sources]
                if any(part is None for part in parts):
                    self.supports[current] = None
                else:
                    union = frozenset().union(*parts)
                    self.supports[current] = union if len(union) <= MAX_PROOF_LEAVES else None
            stack.pop()
        return self.supports[net]

    def table(self, net, order):
        """Truth table of a net over the leaves in order."""
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        known = {"1'b0": 0, "1'b1": mask}
        for index, key in enumerate(order):
            pattern = 0
            block = 1 << index
            for start in range(block, rows, 2 * block):
                pattern |= ((1 << block) - 1) << start
            known[key] = pattern
        memo = {}

        def value(current):
            current = self.netlist.resolve(current)
            if current in memo:
                return memo[current]
            if current in self.leaf_keys:
                result = known[self.leaf_keys[current]]
            elif current in known:
                result = known[current]
            else:
                name, pin = self.netlist.drivers[current]
                master, _ = self.netlist.instances[name]
                inputs = dict(zip(self.cells[master]["inputs"], self.sources(name)))
                function = self.functions[(master, pin)]
                result = function.evaluate({input_pin: value(source) for input_pin, source in inputs.items()}, mask) & mask
            memo[current] = result
            return result

        return value(net)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.is_register(master) and FLOP_DATA in pins:
                points[f"{register_key(name)} {FLOP_DATA}"] = (name, pins[FLOP_DATA])
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points[f"port {port}"] = (None, port)
        return points


# =============================================================================
# Patch
# =============================================================================

def tcl_word(text):
    return "{" + text + "}"


def build_patch(eco, routed, changed):
    """Copies the new next-state cones, gate by gate from each register's D
    back to nets whose structure the routed base already has."""
    by_shape, by_value = defaultdict(list), defaultdict(list)
    for net, (name, pin) in routed.netlist.drivers.items():
        routed.evaluate(net)
        by_shape[routed.shapes[net]].append(("inst", name, pin))
        by_value[routed.values[net]].append((net, ("inst", name, pin)))
    for port in routed.netlist.inputs:
        if port not in HELD_PORTS:
            by_shape[routed.shapes[port]].append(("port", port))
    proved = {"count": 0}

    def proved_equal(net, value):
        leaves = eco.support(net)
        if leaves is None:
            return []
        found = []
        for candidate, reference in by_value.get(value, [])[:MAX_CHOICES]:
            other = routed.support(candidate)
            if other is None or len(leaves | other) > MAX_PROOF_LEAVES:
                continue
            order = sorted(leaves | other)
            if eco.table(net, order) == routed.table(candidate, order):
                found.append(reference)
        if found:
            proved["count"] += 1
        return found

    new_cells, patch_nets, reconnect, missing = [], {}, [], []
    count = {"cell": 0, "net": 0}

    def patch_net(net, anchor):
        net = eco.netlist.resolve(net)
        if net in patch_nets:
            return patch_nets[net]
        value, shape = eco.evaluate(net)
        if shape in by_shape:
            patch_nets[net] = ("reuse", by_shape[shape][:MAX_CHOICES])
            return patch_nets[net]
        equal = proved_equal(net, value)
        if equal:
            patch_nets[net] = ("reuse", equal)
            return patch_nets[net]
        if eco.is_leaf(net):
            missing.append(net)
            patch_nets[net] = ("missing", net)
            return patch_nets[net]
        name, _ = eco.netlist.drivers[net]
        master, pins = eco.netlist.instances[name]
        inputs = eco.cells[master]["inputs"]
        outputs = [pin for pin in eco.cells[master]["outputs"] if pin in pins]
        if len(outputs) == 1 and eco.functions[(master, outputs[0])].passes:
            patch_nets[net] = patch_net(pins[inputs[0]], anchor)
            return patch_nets[net]
        count["cell"] += 1
        cell_name = f"{PREFIX}_cell_{count['cell']}"
        connections = [(pin, patch_net(pins.get(pin, "1'b0"), anchor)) for pin in inputs]
        for output_pin in outputs:
            count["net"] += 1
            output_net = f"{PREFIX}_net_{count['net']}"
            patch_nets[eco.netlist.resolve(pins[output_pin])] = ("new", output_net)
            connections.append((output_pin, ("new", output_net)))
        new_cells.append((cell_name, master, anchor, connections))
        return patch_nets[net]

    for key in changed:
        routed_name = changed[key]["routed"]
        source = patch_net(changed[key]["eco_net"], routed_name)
        reconnect.append((routed_name, FLOP_DATA, source))
    return new_cells, reconnect, missing, proved["count"]


def net_reference(source):
    kind = source[0]
    if kind == "new":
        return f"new {tcl_word(source[1])}"
    references = []
    for choice in source[1]:
        if choice[0] == "port":
            references.append(f"{{port {tcl_word(choice[1])}}}")
        else:
            references.append(f"{{inst {tcl_word(choice[1])} {choice[2]}}}")
    return "reuse {" + " ".join(references) + "}"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed base layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="Liberty of hardened blocks and macros")
    parser.add_argument("--changed", required=True, help="points that the equivalence checker found to differ")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Libraries
    cells = liberty_cells(args.lib)
    black_boxes = liberty_cells(args.black_box)
    black_box_outputs = {name: {pin: True for pin in cell["outputs"]} for name, cell in black_boxes.items()}
    for cell in black_boxes.values():
        cell["combinational"] = False
    cells.update(black_boxes)
    functions = {}
    for master, cell in cells.items():
        if cell["combinational"]:
            for pin, text in cell["outputs"].items():
                functions[(master, pin)] = Function(text, cell["inputs"])

    # Netlists
    models = {}
    for role, path in (("base", args.base), ("eco", args.eco), ("routed", args.routed)):
        netlist = Netlist(path)
        netlist.black_box_outputs = black_box_outputs
        unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unknown:
            sys.exit(f"eco_patch: {role} netlist uses cells without a Liberty view: {' '.join(unknown)}")
        netlist.connect(cells)
        models[role] = Model(netlist, cells, functions)

    # Endpoints of each netlist
    points = {role: models[role].endpoints() for role in models}
    faults = []
    for role in ("eco", "routed"):
        faults += [f"missing in {role}: {key}" for key in sorted(set(points["base"]) - set(points[role]))]
        faults += [f"new in {role}: {key}" for key in sorted(set(points[role]) - set(points["base"]))]

    # Changed registers. The equivalence checker decides every point between
    # the two synthesized netlists. A register whose random values differ
    # must be on its list, or the two disagree and the patch is not made.
    listed = set()
    for line in Path(args.changed).read_text().splitlines():
        kind, _, name = line.partition(" ")
        if kind != "register":
            faults.append(f"changed point that is not a register, not patched: {name}")
        listed.add(name.replace("\\", ""))
    changed, seen = {}, 0
    for key in sorted(points["base"]):
        if key not in points["eco"] or key not in points["routed"]:
            continue
        base_value, _ = models["base"].evaluate(points["base"][key][1])
        routed_value, _ = models["routed"].evaluate(points["routed"][key][1])
        eco_value, _ = models["eco"].evaluate(points["eco"][key][1])
        name = key.rpartition(" ")[0].replace("\\", "")
        if routed_value != base_value:
            faults.append(f"routed differs from base: {key}")
        if eco_value != base_value:
            seen += 1
            if name not in listed:
                faults.append(f"differs in simulation, not listed as changed: {key}")
        if name in listed:
            listed.discard(name)
            if points["routed"][key][0] is None:
                faults.append(f"changed output port, not patched: {key}")
                continue
            changed[key] = {"routed": points["routed"][key][0], "eco_net": points["eco"][key][1]}
    faults += [f"listed as changed, no such register: {name}" for name in sorted(listed)]

    new_cells, reconnect, missing, proved = build_patch(models["eco"], models["routed"], changed)
    faults += [f"leaf without a routed copy: {net}" for net in missing]

    # Report
    reused = sum(1 for _, _, _, pins in new_cells for _, source in pins if source[0] == "reuse")
    reused += sum(1 for _, _, source in reconnect if source[0] == "reuse")
    report = [f"vectors              {WIDTH}",
              f"endpoints compared   {len(points['base'])}",
              f"changed registers    {len(changed)}",
              f"seen in simulation   {seen}",
              f"patch cells          {len(new_cells)}",
              f"reused routed nets   {reused}",
              f"of them by proof     {proved}",
              ""]
    report += [f"changed {changed[key]['routed']}" for key in changed]
    report += [f"cell {name} {master}" for name, master, _, _ in new_cells]
    report += faults
    Path(args.report).write_text("\n".join(report) + "\n")

    # Patch for the layout session
    tcl = ["set patch_cells {"]
    for name, master, anchor, connections in new_cells:
        pins = " ".join(f"{{{pin} {net_reference(source)}}}" for pin, source in connections)
        tcl.append(f"  {{{name} {master} {tcl_word(anchor)} {{{pins}}}}}")
    tcl.append("}")
    tcl.append("set patch_registers {")
    for name, pin, source in reconnect:
        tcl.append(f"  {{{tcl_word(name)} {pin} {net_reference(source)}}}")
    tcl.append("}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    print(f"eco_patch: {len(changed)} changed registers, {seen} of them seen in simulation, "
          f"{len(new_cells)} patch cells, {len(points['base'])} endpoints compared")
    for line in faults:
        print(f"eco_patch: {line}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
