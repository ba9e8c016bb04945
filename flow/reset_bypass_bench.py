#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_bypass_bench.py : bench for resets through the test-mode bypass
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

from scan_shift_bench import cell_models, is_flop, read_netlists

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# =============================================================================
# Flops of the hierarchy
# =============================================================================

def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def flops_of(modules, name, path, found):
    for master, instance, pins in modules[name].instances:
        if master in modules:
            flops_of(modules, master, path + [instance], found)
        elif is_flop(master):
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if output:
                found.append((path + [instance], output))
    return found


# =============================================================================
# Bench
# =============================================================================

# Two copies of the design start from X with every free input unknown. The
# mission copy resets through the synchronizers and gives each flop its reset
# value and the edge at which it settles. The test copy holds the bypass on,
# and each assertion of the resets must bring every such flop to the same
# value, two edges sooner where the mission copy needed both synchronizer
# stages.
def write_bench(module, flops, clocks, resets, bypass, holds, stages, edges, release):
    bypass_port, bypass_value = bypass
    declarations = []
    mission = []
    test = []
    for port in module.ports:
        span = module.range.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.direction[port] == "output":
            declarations.append(f"  wire  {width}mission_{port};")
            declarations.append(f"  wire  {width}test_{port};")
            mission.append(f".{port}(mission_{port})")
            test.append(f".{port}(test_{port})")
        elif port in clocks:
            declarations.append(f"  logic {port} = 1'b0;")
            mission.append(f".{port}({port})")
            test.append(f".{port}({port})")
        elif port in resets:
            declarations.append(f"  logic mission_{port} = 1'b0;")
            declarations.append(f"  logic test_{port} = 1'b0;")
            mission.append(f".{port}(mission_{port})")
            test.append(f".{port}(test_{port})")
        elif port == bypass_port:
            mission.append(f".{port}(1'b{1 - bypass_value})")
            test.append(f".{port}(1'b{bypass_value})")
        else:
            value = holds.get(port, "'x")
            declarations.append(f"  logic {width}{port} = {value};")
            mission.append(f".{port}({port})")
            test.append(f".{port}({port})")

    probes = []
    names = []
    for index, (path, output) in enumerate(flops):
        inner = ".".join(reference(part) for part in path)
        probes.append(f"  assign mission_flops[{index}] = mission.{inner}.{output};")
        probes.append(f"  assign test_flops[{index}] = test.{inner}.{output};")
        names.append(f"    names[{index}] = \"{'.'.join(path)}\";")

    clock = clocks[0]
    toggles = "\n".join(f"    {name} = ~{name};" for name in clocks)
    assert_resets = "\n".join(f"    test_{reset} = 1'b0;" for reset in resets)
    release_resets = "\n".join(f"    test_{reset} = 1'b1;" for reset in resets)
    reset_list = " and ".join(resets)
    return f"""`timescale 1ns/1ps

module reset_bypass_tb;

  localparam int FLOPS   = {len(flops)};
  localparam int EDGES   = {edges};
  localparam int RELEASE = {release};
  localparam int SKIPPED = {stages};
  localparam int SETTLED = 8;

{chr(10).join(declarations)}

  {module.name} mission ({', '.join(mission)});
  {module.name} test ({', '.join(test)});

  // Clocks in phase at the shift rate, as the tester drives them
  always begin
    #2.5;
{toggles}
  end

  logic  mission_flops [FLOPS];
  logic  test_flops    [FLOPS];
  string names     [FLOPS];

{chr(10).join(probes)}

  initial begin
{chr(10).join(names)}
  end

  logic reset_value  [FLOPS];
  int   mission_edge [FLOPS];
  int   test_edge    [FLOPS];
  logic mission_last [FLOPS];
  logic test_last    [FLOPS];
  int   reset_edge   [FLOPS];
  int   last_edge = 0;
  int   reached = 0;
  int   behind = 0;
  int   failures = 0;

  // Edge after which each flop keeps its value, counted from the assertion
  task automatic watch();
    for (int index = 0; index < FLOPS; index++) begin
      mission_last[index] = mission_flops[index];
      test_last[index] = test_flops[index];
      mission_edge[index] = 0;
      test_edge[index] = 0;
    end
    for (int count = 1; count <= EDGES; count++) begin
      @(negedge {clock});
      for (int index = 0; index < FLOPS; index++) begin
        if (mission_flops[index] !== mission_last[index]) mission_edge[index] = count;
        if (test_flops[index] !== test_last[index]) test_edge[index] = count;
        mission_last[index] = mission_flops[index];
        test_last[index] = test_flops[index];
      end
    end
  endtask

  task automatic judge(input string assertion);
    int allowed;
    int wrong = 0;
    int late = 0;
    for (int index = 0; index < FLOPS; index++) begin
      if ($isunknown(reset_value[index])) continue;
      allowed = reset_edge[index] > SKIPPED ? reset_edge[index] - SKIPPED : reset_edge[index];
      if (test_flops[index] !== reset_value[index]) begin
        if (wrong + late < 20)
          $display("BENCH FAIL %s: %s is %b, reset value %b", assertion, names[index], test_flops[index],
                   reset_value[index]);
        wrong++;
      end else if (test_edge[index] > allowed) begin
        if (wrong + late < 20)
          $display("BENCH FAIL %s: %s settles at edge %0d, the bypass allows %0d", assertion, names[index],
                   test_edge[index], allowed);
        late++;
      end
    end
    failures += wrong + late;
    $display("%s: %0d reset flops, %0d wrong, %0d late", assertion, reached, wrong, late);
  endtask

  initial begin
    // First assertion, from X in both copies
    watch();
    for (int index = 0; index < FLOPS; index++) begin
      reset_value[index] = mission_flops[index];
      reset_edge[index] = mission_edge[index];
      if (!$isunknown(reset_value[index])) begin
        reached++;
        if (reset_edge[index] > SKIPPED) behind++;
        if (reset_edge[index] > last_edge) last_edge = reset_edge[index];
      end
    end
    $display("mission reset: %0d of %0d flops take a known value, %0d behind a synchronizer, the last at edge %0d",
             reached, FLOPS, behind, last_edge);
    if (reached == 0) begin
      failures++;
      $display("BENCH FAIL: the mission reset reaches no flop");
    end
    if (last_edge > EDGES - SETTLED) begin
      failures++;
      $display("BENCH FAIL: the mission reset still moves at edge %0d of %0d", last_edge, EDGES);
    end
    judge("first assertion");

    // Release, then the second assertion from a running state
{release_resets}
    repeat (RELEASE) @(negedge {clock});
{assert_resets}
    watch();
    judge("second assertion");

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d misses of {reset_list} through the bypass", failures);
    $finish;
  end

endmodule
"""


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the bench for resets through the test-mode bypass.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="active-low reset inputs")
    parser.add_argument("--bypass", required=True, help="input=value that selects the bypass")
    parser.add_argument("--stages", type=int, default=2, help="synchronizer stages that the bypass skips")
    parser.add_argument("--hold", nargs="*", default=[], help="input=value, held for the whole run")
    parser.add_argument("--edges", type=int, default=32, help="edges that each assertion lasts")
    parser.add_argument("--release", type=int, default=16, help="edges between the two assertions")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's R cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    bypass_port, bypass_value = args.bypass.split("=", 1)
    holds = dict(item.split("=", 1) for item in args.hold)
    for port in args.clock + args.reset + [bypass_port] + list(holds):
        if top.direction.get(port) != "input":
            sys.exit(f"error: {args.top} has no input {port}")
    if bypass_value not in ("0", "1"):
        sys.exit(f"error: the bypass value must be 0 or 1, not {bypass_value}")

    flops = flops_of(modules, args.top, [], [])
    if not flops:
        sys.exit(f"error: {args.top} holds no flop")
    print(f"flops: {len(flops)}")

    # Models, bench and file list
    macro_names = set()
    for path in args.macro_models:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files, missing = cell_models(modules, args.cell_models, macro_names, out)
    if missing:
        sys.exit(f"error: no model for {', '.join(missing)}")

    bench = write_bench(top, flops, args.clock, args.reset, (bypass_port, int(bypass_value)), holds,
                        args.stages, args.edges, args.release)
    (out / "reset_bypass_tb.sv").write_text(bench)
    files += args.macro_models + args.netlist + [str(out / "reset_bypass_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
