#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eq_registers.py : unpaired registers of a proof against the spare flops
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

# The checker pairs registers by name and drops a register that nothing
# reads, so the spare flops of the placed netlist end unpaired. The proof
# passes only when those are all its unpaired registers.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="JSON report of the proof")
    parser.add_argument("--netlist", required=True, help="second netlist of the proof")
    arguments = parser.parse_args()

    try:
        registers = json.loads(Path(arguments.report).read_text())["registers"]
        paired = int(registers["paired"])
        golden, candidate = (int(count) for count in registers["unpaired"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"eq_registers: no register counts in {arguments.report} ({error})")
        return 1

    spares = set(re.findall(r"\b(spare_[a-z]+\d+_flop)\b", Path(arguments.netlist).read_text()))
    print(f"eq_registers: {paired} paired, {golden} unpaired in the first netlist, {candidate} in the second, "
          f"{len(spares)} spare flops")
    if golden or candidate != len(spares):
        print("eq_registers: FAIL, unpaired registers other than the spare flops")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
