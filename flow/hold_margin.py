#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_margin.py : router's hold estimate against extracted hold slack
# -----------------------------------------------------------------------------
import argparse
import csv
import sys

BANDS = (10, 20, 30, 50, 100)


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
    """Hold slack lines of the sign-off command's timing table, in ns."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 7:
                    sys.exit(f"hold_margin: unparsed slack line in {path}: {line.strip()}")
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        sys.exit(f"hold_margin: no hold slack line in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="hold_slack.tcl table on the router's estimate")
    parser.add_argument("--extracted", required=True, help="sign-off timing table (sta.tsv) or hold_slack.tcl table")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimate = read_session(args.estimate)
    if args.extracted.endswith("sta.tsv"):
        extracted = read_signoff(args.extracted)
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
             "",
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

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
