#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_flat.py : flat slack, clock insertion and skew across levels
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from collections import defaultdict

# =============================================================================
# Limits
# =============================================================================

INSERTION       = 600.0   # ps, clk pin to any flop or SRAM clock pin
SKEW_ALL        = 100.0   # ps, across the hierarchy
SKEW_PARTITION  = 80.0    # ps, within one partition
SRAM_CLOCK_PINS = 16      # of each partition, read and write clock of eight SRAMs
MAIN_CLOCK      = "clk"
PARTITION       = re.compile(r"^(u_partition_\d+)/")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# =============================================================================
# Slack
# =============================================================================

# Every class of path fails on negative slack. Port paths are timed against
# the SDC's port budgets, which here count from the mean arrival over the
# partitions' registers as well as the top's own.
def check_slack(rows, figures):
    faults = []
    for row in rows:
        worst = float(row["worst_ps"])
        key = f"{row['mode']}_{row['corner']}_{row['check']}"
        figures[f"{key}_wns_ps"] = f"{worst:.1f}"
        figures[f"{key}_tns_ps"] = f"{float(row['total_ps']):.1f}"
        if worst < 0:
            faults.append(f"{row['mode']} {row['corner']}: {row['check']} slack {worst:.1f} ps "
                          f"({row['start']} -> {row['end']})")
    return faults


# =============================================================================
# Clock insertion and skew
# =============================================================================

def check_clock(corner, rows, figures):
    faults = []
    sinks = [(row["pin"], (float(row["early"]) + float(row["late"])) / 2, float(row["late"]), row["kind"])
             for row in rows if row["clock"] == MAIN_CLOCK and row["kind"] in ("flop", "macro")]
    if not sinks:
        return [f"{corner}: no sinks of {MAIN_CLOCK}"]

    late = max(sinks, key=lambda sink: sink[2])
    flops = sum(1 for sink in sinks if sink[3] == "flop")
    spares = sum(1 for pin, _, _, _ in sinks if re.search(r"(^|/)spare_", pin))
    figures[f"{corner}_sinks"] = f"{flops} flops ({spares} spare), {len(sinks) - flops} SRAM clock pins"
    figures[f"{corner}_insertion_ps"] = f"{min(s[1] for s in sinks):.1f} to {late[2]:.1f}"
    figures[f"{corner}_latest_arrival"] = f"{late[0]} at {late[2]:.1f} ps"
    if late[2] > INSERTION:
        faults.append(f"{corner}: insertion {late[2]:.1f} ps at {late[0]} is over {INSERTION:.0f} ps")

    groups = defaultdict(list)
    for pin, middle, _, kind in sinks:
        match = PARTITION.match(pin)
        groups[match.group(1) if match else "top"].append((pin, middle, kind))

    def spread(members):
        early = min(members, key=lambda member: member[1])
        late = max(members, key=lambda member: member[1])
        return late[1] - early[1], early, late

    skew, early, late = spread(sinks)
    figures[f"{corner}_skew_ps"] = f"{skew:.1f}"
    figures[f"{corner}_earliest_sink"] = f"{early[0]} at {early[1]:.1f} ps"
    figures[f"{corner}_latest_sink"] = f"{late[0]} at {late[1]:.1f} ps"
    if skew > SKEW_ALL:
        faults.append(f"{corner}: skew {skew:.1f} ps across the hierarchy is over {SKEW_ALL:.0f} ps "
                      f"({early[0]} at {early[1]:.1f}, {late[0]} at {late[1]:.1f})")

    for group in sorted(groups):
        members = groups[group]
        middles = [middle for _, middle, _ in members]
        figures[f"{corner}_{group}_mean_ps"] = f"{sum(middles) / len(middles):.1f}"
        if group == "top":
            continue
        macros = [member for member in members if member[2] == "macro"]
        flop_middles = [middle for _, middle, kind in members if kind == "flop"]
        if len(macros) != SRAM_CLOCK_PINS:
            faults.append(f"{corner}: {len(macros)} SRAM clock pins of {group} among the sinks, "
                          f"expected {SRAM_CLOCK_PINS}")
        if macros and flop_middles:
            flop_mean = sum(flop_middles) / len(flop_middles)
            first = min(macros, key=lambda member: member[1])
            last = max(macros, key=lambda member: member[1])
            figures[f"{corner}_{group}_sram_offset_ps"] = (f"{first[1] - flop_mean:+.1f} to "
                                                           f"{last[1] - flop_mean:+.1f}")
        skew, early, late = spread(members)
        figures[f"{corner}_{group}_skew_ps"] = f"{skew:.1f}"
        if skew > SKEW_PARTITION:
            faults.append(f"{corner}: skew {skew:.1f} ps within {group} is over {SKEW_PARTITION:.0f} ps "
                          f"({early[0]} at {early[1]:.1f}, {late[0]} at {late[1]:.1f})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", nargs="+", default=[], help="slack tables of flat_timing.tcl")
    parser.add_argument("--arrivals", nargs="+", default=[], help="one table a corner, named *_CORNER.tsv")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not args.slack and not args.arrivals:
        parser.error("nothing to check")

    figures = {}
    faults = []
    for path in args.slack:
        faults += check_slack(read_table(path), figures)
    for path in args.arrivals:
        corner = re.sub(r"\.tsv$", "", path).rsplit("_", 1)[-1]
        faults += check_clock(corner, read_table(path), figures)

    lines = [f"{key:36} {value}" for key, value in figures.items()]
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"check_flat: {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
