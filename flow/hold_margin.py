#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_margin.py : router's hold estimate against extracted hold slack
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from pathlib import Path

BANDS      = (10, 20, 30, 50, 100)
RULE_BAND  = 2.0    # ps above the margin


def read_session(path):
    """Table of hold_slack.tcl: endpoint, start and slack in ps."""
    slacks = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["endpoint"].replace("\\", "")] = (float(row["slack_ps"]), row["start"].replace("\\", ""))
    if not slacks:
        sys.exit(f"hold_margin: no endpoint in {path}")
    return slacks


def read_signoff(path):
    """Hold slack lines of the sign-off command's timing table, in ns, and the
    ends that it times for setup alone."""
    slacks = {}
    setup_ends = set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] in (["slack", "min", "hold"], ["slack", "max", "setup"]):
                if len(fields) < 7:
                    sys.exit(f"hold_margin: unparsed slack line in {path}: {line.strip()}")
                if fields[1] == "min":
                    slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
                else:
                    setup_ends.add(fields[5])
    if not slacks:
        sys.exit(f"hold_margin: no hold slack line in {path}")
    return slacks, setup_ends - set(slacks)


def read_margin(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?HOLD_SLACK_MARGIN\s*[:?]?=\s*(\S+)\s*$", line)
        if match:
            return float(match.group(1))
    sys.exit(f"hold_margin: no HOLD_SLACK_MARGIN in {path}")


# =============================================================================
# Margin rule
# =============================================================================

# The ends that repair leaves within RULE_BAND above the margin must each
# lose less than the margin. A band without ends, or with an end that
# sign-off does not time, gives no figure and fails. An end that sign-off
# times for setup alone, behind a hold exception of the constraints, has no
# hold to lose there and is listed apart.
def check_rule(margin, estimate, extracted, rows, setup_only=frozenset()):
    faults = []
    top = margin + RULE_BAND
    band = f"{margin:g} to {top:g} ps"
    below = [row for row in rows if row[2] < margin]
    lines = [f"margin                   {margin:g} ps",
             f"ends below the margin    {len(below)}"]
    if below:
        loss, end, early, late, _ = min(below, key=lambda row: row[2])
        faults.append(f"{len(below)} ends estimated below the {margin:g} ps margin, the lowest {end} "
                      f"at {early:.2f} ps")

    inside = [end for end, (slack, _) in estimate.items() if margin <= slack < top]
    exempt = sorted(end for end in inside if end in setup_only)
    untimed = sorted(end for end in inside if end not in extracted and end not in setup_only)
    compared = [row for row in rows if margin <= row[2] < top]
    lines.append(f"ends from {band:14} {len(inside)}, {len(untimed)} of them without extracted slack")
    if exempt:
        lines.append(f"timed for setup alone   {len(exempt)}, not compared, first {exempt[0]}")
    if untimed:
        faults.append(f"{len(untimed)} ends estimated from {band} have no extracted slack, first {untimed[0]}")
    if not compared:
        faults.append(f"no end estimated from {band} was compared, so the margin's loss is not measured")
        return lines, faults

    loss, end, early, late, start = max(compared)
    least = min(row[3] for row in compared)
    lines += [f"largest loss in band     {loss:.2f} ps at {end} ({start}), {early:.2f} ps estimated, "
              f"{late:.2f} ps extracted",
              f"least extracted in band  {least:.2f} ps"]
    if loss >= margin:
        faults.append(f"an end estimated from {band} lost {loss:.2f} ps, not less than the {margin:g} ps margin "
                      f"({end})")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="hold_slack.tcl table on the router's estimate")
    parser.add_argument("--extracted", required=True, help="sign-off timing table (sta.tsv) or hold_slack.tcl table")
    parser.add_argument("--config", required=True, help="level's flow settings with HOLD_SLACK_MARGIN")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    margin = read_margin(args.config)
    estimate = read_session(args.estimate)
    setup_only = frozenset()
    if args.extracted.endswith("sta.tsv"):
        extracted, setup_only = read_signoff(args.extracted)
    else:
        extracted = read_session(args.extracted)

    common = sorted(set(estimate) & set(extracted))
    if len(common) < 0.9 * len(extracted):
        sys.exit(f"hold_margin: only {len(common)} of {len(extracted)} extracted endpoints found in the estimate")

    # Loss is the estimate minus the extracted slack, so a positive loss is
    # slack that the estimate promised and extraction took away.
    rows = [(estimate[end][0] - extracted[end][0], end, estimate[end][0], extracted[end][0], extracted[end][1])
            for end in common]

    lines = [f"endpoints compared: {len(common)} (estimate {len(estimate)}, extracted {len(extracted)})",
             f"worst estimate {min(row[2] for row in rows):.2f} ps, worst extracted {min(row[3] for row in rows):.2f} ps",
             ""]
    rule, faults = check_rule(margin, estimate, extracted, rows, setup_only)
    lines += rule

    lines += ["",
              f"{'estimate below':>14} {'endpoints':>9} {'worst loss':>10} {'estimate':>9} {'extracted':>9}  endpoint (start)"]
    for band in BANDS:
        inside = [row for row in rows if row[2] < band]
        if not inside:
            lines.append(f"{band:>11} ps {0:>9}")
            continue
        loss, end, early, late, start = max(inside)
        lines.append(f"{band:>11} ps {len(inside):>9} {loss:>7.2f} ps {early:>9.2f} {late:>9.2f}  {end} ({start})")
    loss, end, early, late, start = max(rows)
    lines.append(f"{'all':>14} {len(rows):>9} {loss:>7.2f} ps {early:>9.2f} {late:>9.2f}  {end} ({start})")

    lines += [""] + [f"FAIL: {fault}" for fault in faults]
    lines.append(f"hold_margin: {len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
