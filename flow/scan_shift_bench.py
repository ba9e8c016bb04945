#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_bench.py : scan chains traced and their shift bench written
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
WINDOW = 128


# =============================================================================
# Netlist reading
# =============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [(name, None)]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    return [("const", bit) for bit in text]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def next(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError(f"expected {token!r}, found {found!r}")

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.next()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() != "[":
            return module.bits(name)
        self.next()
        msb = int(self.next())
        lsb = msb
        if self.peek() == ":":
            self.next()
            lsb = int(self.next())
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens_of(Path(path).read_text()))
        while reader.peek():
            if reader.next() != "module":
                continue
            module = Module(name_of(reader.next()))
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_module(reader, module):
    if reader.peek() == "(":
        reader.next()
        while reader.peek() != ")":
            token = reader.next()
            if token != ",":
                module.ports.append(name_of(token))
        reader.next()
    reader.expect(";")
    while True:
        token = reader.next()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire"):
            span = None
            if reader.peek() == "[":
                reader.next()
                msb = int(reader.next())
                reader.expect(":")
                lsb = int(reader.next())
                reader.expect("]")
                span = (msb, lsb)
            while True:
                name = name_of(reader.next())
                if span:
                    module.range[name] = span
                if token != "wire":
                    module.direction[name] = token
                if reader.next() == ";":
                    break
        elif token == "assign":
            target = reader.expression(module)
            reader.expect("=")
            source = reader.expression(module)
            reader.expect(";")
            module.assigns.extend(zip(source[-len(target):], target))
        else:
            master = name_of(token)
            if reader.peek() == "#":
                raise SyntaxError(f"parameters on {master} are not read")
            instance = name_of(reader.next())
            pins = {}
            reader.expect("(")
            while reader.peek() != ")":
                if reader.next() == ",":
                    continue
                pin = name_of(reader.next())
                reader.expect("(")
                pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.expect(")")
            reader.next()
            reader.expect(";")
            module.instances.append((master, instance, pins))


# =============================================================================
# Chain tracing
# =============================================================================

def cell_base(master):
    match = re.match(r"^(\w+?)_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = {}
        self.flop_counts = {}

    def loads(self, module):
        table = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    table.setdefault(bit, []).append((master, instance, pin, position, pins))
        for source, target in module.assigns:
            table.setdefault(source, []).append(("assign", None, None, 0, {"Y": [target]}))
        return table

    def flop_count(self, name):
        if name not in self.flop_counts:
            count = 0
            for master, _, pins in self.modules[name].instances:
                if master in self.modules:
                    count += self.flop_count(master)
                elif "SI" in pins:
                    count += 1
            self.flop_counts[name] = count
        return self.flop_counts[name]

    # Spare flops are plain flops named spare_*_flop, with D tied and no SI.
    def spare_count(self, name):
        count = 0
        for master, instance, pins in self.modules[name].instances:
            if master in self.modules:
                count += self.spare_count(master)
            elif re.match(r"^\\?spare_\w+_flop$", instance):
                count += 1
        return count

    # Every scan input bit of a module is followed to the one scan output
    # that it reaches, with the flops and inversions on the way.
    def module_chains(self, name):
        if name in self.segments:
            return self.segments[name]
        module = self.modules[name]
        loads = self.loads(module)
        chains = {}
        for bit in module.bits(self.scan_in):
            chains[bit[1]] = self.follow(module, loads, bit)
        self.segments[name] = chains
        return chains

    def reach(self, module, loads, net, inversions, found, seen):
        if net in seen:
            return
        seen.add(net)
        if net[0] == self.scan_out and module.direction.get(self.scan_out) == "output":
            found.append(("out", net[1], inversions))
        for master, instance, pin, position, pins in loads.get(net, []):
            base = cell_base(master)
            if master in self.modules:
                if pin == self.scan_in:
                    port_bits = self.modules[master].bits(self.scan_in)
                    found.append(("segment", (master, instance, pins, port_bits[position][1]), inversions))
            elif pin == "SI":
                found.append(("flop", (instance, pins), inversions))
            elif master == "assign":
                self.reach(module, loads, pins["Y"][0], inversions, found, seen)
            elif pin == "A" and (base.startswith("BUF") or base.startswith("HB")):
                self.reach(module, loads, pins["Y"][0], inversions, found, seen)
            elif pin == "A" and base.startswith(("INV", "CKINV")):
                self.reach(module, loads, pins["Y"][0], inversions + 1, found, seen)

    def follow(self, module, loads, start):
        net = start
        flops = 0
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                return {"error": f"net {net_text(net)} after {flops} flops closes a loop"}
            visited.add(net)
            found = []
            self.reach(module, loads, net, 0, found, set())
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(kind for kind, _, _ in found)
                return {"error": f"net {net_text(net)} after {flops} flops reaches {what}"}
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "out":
                return {"out": target, "flops": flops, "inversions": inversions}
            if kind == "flop":
                instance, pins = target
                output = "QN" if "QN" in pins else "Q"
                flops += 1
                inversions += output == "QN"
                net = pins[output][0]
            else:
                master, instance, pins, port_bit = target
                inner = self.module_chains(master).get(port_bit)
                if "error" in inner:
                    return {"error": f"{instance}: {inner['error']}"}
                flops += inner["flops"]
                inversions += inner["inversions"]
                out_bits = self.modules[master].bits(self.scan_out)
                position = [bit[1] for bit in out_bits].index(inner["out"])
                net = pins[self.scan_out][position]


def net_text(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


# =============================================================================
# Cell models
# =============================================================================

# The kit models only the R flavour. L and SL cells wrap their R twin. Flops
# wrap a renamed copy of the kit's model and drive their output 20 ps after
# the clock, because without delays a flop whose clock passes a gate more
# would take its neighbour's new value in the same edge.
def is_flop(name):
    return name.startswith(("DFF", "SDF"))


def cell_models(modules, kit_dir, defined, out):
    headers = {}
    files = []
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, flags=re.M | re.S):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports = [port.strip() for port in match.group(2).split(",")]
            headers[match.group(1)] = [(port, directions.get(port, "input")) for port in ports]
        if re.search(r"^module\s+(DFF|SDF)\w*_R\b", text, flags=re.M):
            copy = out / f"{path.stem}_kit.v"
            copy.write_text(re.sub(r"^(module\s+(?:DFF|SDF)\w*_R)\b", r"\1_kit", text, flags=re.M))
            files.append(str(copy))
        else:
            files.append(str(path))

    masters = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            masters[master] = masters.get(master, False) or bool(pins)
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(set(masters) - set(modules) - defined):
        match = FLAVOUR.match(master)
        twin = match.group(1) + "R" if match else master
        if twin not in headers:
            if masters[master]:
                missing.append(master)
            else:
                lines += [f"module {master};", "endmodule", ""]
            continue
        if not match and not is_flop(master):
            continue
        ports = headers[twin]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        if is_flop(master):
            outputs = [port for port, kind in ports if kind == "output"]
            lines.append(f"  wire {', '.join(port + '_kit' for port in outputs)};")
            connections = ", ".join(f".{port}({port}_kit)" if kind == "output" else f".{port}({port})"
                                    for port, kind in ports)
            lines.append(f"  {twin}_kit flop ({connections});")
            for port in outputs:
                lines.append(f"  assign #0.02 {port} = {port}_kit;")
        else:
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {twin} flavour ({connections});")
        lines.append("endmodule")
        lines.append("")
    (out / "flavours.v").write_text("\n".join(lines))
    return files + [str(out / "flavours.v")], missing


# =============================================================================
# Bench
# =============================================================================

def write_bench(module, chains, lengths, inversions, clocks, holds, scan_in, scan_out):
    cycles = max(max(lengths), 1) + WINDOW
    declarations = []
    connections = []
    for port in module.ports:
        span = module.range.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.direction[port] == "output":
            declarations.append(f"  wire  {width}{port};")
        else:
            value = holds.get(port, "'0")
            declarations.append(f"  logic {width}{port} = {value};")
        connections.append(f".{port}({port})")
    toggles = "\n".join(f"    {clock} = ~{clock};" for clock in clocks)
    chain_list = ", ".join(str(length) for length in lengths)
    invert_list = ", ".join(str(inverted % 2) for inverted in inversions)
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {WINDOW};
  localparam int LENGTH [CHAINS] = '{{{chain_list}}};
  localparam bit INVERT [CHAINS] = '{{{invert_list}}};

{chr(10).join(declarations)}

  {module.name} dut ({', '.join(connections)});

  // Shift clock, 200 MHz
  always begin
    #2.5;
{toggles}
  end

  bit   pattern [CHAINS][CYCLES];
  logic seen    [CHAINS][CYCLES];
  int   failures = 0;
  int   lag;
  bit   inverted;
  bit   match;
  bit   flip;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = 1'($urandom);
    end

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {clocks[0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = {scan_out}[chain];
        {scan_in}[chain] = pattern[chain][cycle];
      end
    end

    // The lag is the first at which every later output bit repeats the
    // pattern, in one polarity.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = -1;
      inverted = 1'b0;
      for (int trial = 1; trial <= CYCLES - WINDOW && lag < 0; trial++) begin
        match = !$isunknown(seen[chain][trial]);
        flip = seen[chain][trial] ^ pattern[chain][0];
        for (int cycle = trial; cycle < CYCLES && match; cycle++) begin
          match = seen[chain][cycle] === (pattern[chain][cycle - trial] ^ flip);
        end
        if (match) begin
          lag = trial;
          inverted = flip;
        end
      end
      if (lag < 0) begin
        failures++;
        $display("BENCH FAIL chain %0d: pattern not seen at {scan_out}[%0d] within %0d cycles",
                 chain, chain, CYCLES - WINDOW);
      end else if (lag != LENGTH[chain] || inverted != INVERT[chain]) begin
        failures++;
        $display("BENCH FAIL chain %0d: shifted out after %0d cycles, %0sinverted, but %0d flops traced, %0sinverted",
                 chain, lag, inverted ? "" : "not ", LENGTH[chain], INVERT[chain] ? "" : "not ");
      end else begin
        $display("chain %0d: %0d flops, shifted out after %0d cycles, %0sinverted",
                 chain, LENGTH[chain], lag, inverted ? "" : "not ");
      end
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
"""


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write their shift bench.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value, held for the whole run")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's R cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    width = len(top.bits(args.scan_in))
    if width != args.chains or len(top.bits(args.scan_out)) != args.chains:
        sys.exit(f"error: {args.top} has {width} {args.scan_in} bits for {args.chains} chains")

    # Trace
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    chains = tracer.module_chains(args.top)
    lengths = []
    inversions = []
    problems = 0
    for chain in range(args.chains):
        result = chains[chain]
        if "error" in result:
            print(f"chain {chain}: broken, {result['error']}")
            problems += 1
            lengths.append(-1)
            inversions.append(0)
            continue
        if result["out"] != chain:
            print(f"chain {chain}: ends at {args.scan_out}[{result['out']}]")
            problems += 1
        lengths.append(result["flops"])
        inversions.append(result["inversions"])
        print(f"chain {chain}: {result['flops']} flops traced, {result['inversions']} inversions")
    total = tracer.flop_count(args.top)
    stitched = sum(length for length in lengths if length > 0)
    print(f"scan flops: {total}, on chains: {stitched}")
    if stitched != total:
        print(f"error: {total - stitched} scan flops are on no chain")
        problems += 1
    spares = tracer.spare_count(args.top)
    print(f"spare flops: {spares}, off the chains by design (plain flops, D tied low)")

    # Models, bench and file list
    macro_names = set()
    for path in args.macro_models:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files, missing = cell_models(modules, args.cell_models, macro_names, out)
    if missing:
        sys.exit(f"error: no model for {', '.join(missing)}")

    holds = dict(item.split("=", 1) for item in args.hold)
    (out / "scan_shift_tb.sv").write_text(
        write_bench(top, args.chains, lengths, inversions, args.clock, holds, args.scan_in, args.scan_out))
    files += args.macro_models + args.netlist + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
