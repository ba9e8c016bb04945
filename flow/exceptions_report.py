#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# exceptions_report.py : timing exceptions with endpoints and reasons
# -----------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
OTHER_EXCEPTIONS = ("set_clock_groups", "set_case_analysis", "set_disable_timing")
CLOCKS = ("create_clock", "create_generated_clock")


def fail(message):
    print(f"exceptions_report: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Constraints
# =============================================================================

# A command continued over several lines counts from its first. Its reason is
# the comment on the line or right after it, or else the comment block above
# the group of commands that it belongs to (no blank line between).
def read_exceptions(path):
    lines = path.read_text().splitlines()
    exceptions = []
    number = 0
    while number < len(lines):
        first = number
        command = lines[number].split("#")[0].rstrip()
        while command.endswith("\\") and number + 1 < len(lines):
            number += 1
            command = command[:-1] + " " + lines[number].strip()
        number += 1
        words = command.split()
        if not words:
            continue
        name = words[0]
        inner_clock = name in CLOCKS and "get_pins" in command
        if name not in PATH_EXCEPTIONS + OTHER_EXCEPTIONS and not inner_clock:
            continue

        reason = []
        trailing = lines[first].partition("#")[2].strip()
        if trailing:
            reason = [trailing]
        elif number < len(lines) and lines[number].lstrip().startswith("#"):
            reason = [lines[number].lstrip("# ").strip()]
        else:
            above = first - 1
            while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("#"):
                above -= 1
            while above >= 0 and lines[above].lstrip().startswith("#") and not lines[above].startswith("# ---") \
                    and not lines[above].startswith("# ==="):
                reason.insert(0, lines[above].lstrip("# ").strip())
                above -= 1
        reason = " ".join(part for part in reason if part)
        if len(reason.split()) < 3:
            fail(f"{path.name}:{first + 1} {name} has no written reason")
        exceptions.append({"file": path.name, "line": first + 1, "command": " ".join(words),
                           "kind": name, "reason": reason, "path": name in PATH_EXCEPTIONS})
    return exceptions


def mode_of(path):
    parts = path.name.split(".")
    if len(parts) != 3:
        fail(f"{path.name} is not named DESIGN.MODE.sdc")
    return parts[1]


# =============================================================================
# Sign-off's timing audit
# =============================================================================

# The audit of each mode lists the endpoints that it times and, for each path
# exception, the number of endpoints that it covers.
def read_audits(signoff):
    audits = {}
    for audit in sorted(signoff.glob("timing/*/*/audit.tsv")):
        mode, corner = audit.parts[-3], audit.parts[-2]
        covers, timed = {}, set()
        for line in audit.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "covers":
                if len(fields) != 4 or not re.fullmatch(r".+:\d+", fields[2]) or not fields[3].isdigit():
                    fail(f"{audit} has an unreadable line: {line}")
                file, _, number = fields[2].rpartition(":")
                covers[(Path(file).name, int(number))] = int(fields[3])
            elif fields[0] == "timed":
                timed.update(fields[1:])
        if not timed:
            fail(f"{audit} lists no timed endpoint")
        if mode in audits:
            fail(f"{signoff} has more than one timing audit for mode {mode}")
        audits[mode] = {"corner": corner, "covers": covers, "timed": len(timed)}
    if not audits:
        fail(f"{signoff} holds no timing audit")
    return audits


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        fail(f"the report has no figure {name} in check {check}")


# =============================================================================
# Table
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--sdc", type=Path, nargs="+", required=True, help="the level's SDC of each mode")
    parser.add_argument("--same", nargs="*", default=[], metavar="MODE=OTHER",
                        help="a mode whose SDC sets the period and reads OTHER's SDC, exceptions and all")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        fail(f"{args.report} is missing")
    report = json.loads(args.report.read_text())
    signoff = args.report.parent

    # The SDCs must be those that sign-off read
    read = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
    for sdc in args.sdc:
        if not sdc.is_file():
            fail(f"{sdc} is missing")
        if read.get(sdc.name) != hashlib.sha256(sdc.read_bytes()).hexdigest():
            fail(f"{sdc} is not the file that the sign-off run read")

    audits = read_audits(signoff)
    sources = [(mode_of(sdc), sdc) for sdc in args.sdc]
    by_mode = dict(sources)
    for pair in args.same:
        mode, _, other = pair.partition("=")
        if mode not in by_mode or other not in by_mode:
            fail(f"--same {pair} names a mode without an SDC among --sdc")
        sources = [(name, sdc) for name, sdc in sources if name != mode] + [(mode, by_mode[other])]
    rows = []
    for mode, sdc in sources:
        for exception in read_exceptions(sdc):
            exception["mode"] = mode
            if exception["path"]:
                if mode not in audits:
                    fail(f"no timing audit for mode {mode}")
                key = (exception["file"], exception["line"])
                if key not in audits[mode]["covers"]:
                    fail(f"the audit of mode {mode} gives no figure for {exception['file']}:{exception['line']}")
                exception["endpoints"] = audits[mode]["covers"].pop(key)
            rows.append(exception)
    for mode, audit in audits.items():
        for (file, number) in audit["covers"]:
            fail(f"the audit of mode {mode} counts {file}:{number}, which is no exception of the given SDCs")

    # An endpoint under a bound and under the hold cut of the same from and to
    # is counted under each, as sign-off counts it.
    pairs = 0
    for row in rows:
        if row["kind"] == "set_false_path" and "-hold" in row["command"].split():
            scope = row["command"].replace(" -hold", "").split(" ", 1)[1]
            for bound in rows:
                if bound["kind"] == "set_max_delay" and bound["mode"] == row["mode"] \
                        and re.sub(r"^set_max_delay \S+ -ignore_clock_latency ", "", bound["command"]) == scope \
                        and bound["endpoints"] == row["endpoints"]:
                    pairs += row["endpoints"]

    excepted = sum(row.get("endpoints", 0) for row in rows)
    timed = sum(audit["timed"] for audit in audits.values())
    # A line that two modes read is one exception, timed in each of them.
    distinct = len({(row["file"], row["line"]) for row in rows})
    checks = [("exceptions", distinct, figure(report, "exceptions", "exceptions")),
              ("excepted endpoints", excepted, figure(report, "exceptions", "excepted_endpoints")),
              ("timed endpoints", timed, figure(report, "constrained", "timed_endpoints"))]
    for name, counted, reported in checks:
        if counted != reported:
            fail(f"{counted} {name} counted here, {reported} in the report")

    corners = ", ".join(f"{mode} at {audit['corner']}" for mode, audit in audits.items())
    lines = [f"Timing exceptions of {report['name']}",
             f"Generated by flow/exceptions_report.py from the sign-off run's timing audit ({corners}).",
             "",
             f"{'#':>3}  {'Mode':9} {'Line':24} {'Endpoints':>9}  Exception"]
    for index, row in enumerate(rows, 1):
        endpoints = str(row["endpoints"]) if row["path"] else "-"
        lines.append(f"{index:>3}  {row['mode']:9} {row['file'] + ':' + str(row['line']):24} {endpoints:>9}  "
                     f"{row['command']}")
    lines += ["",
              f"Exceptions                     {distinct}",
              f"Endpoints under an exception   {excepted} of {timed} timed "
              f"({100.0 * excepted / timed:.1f}%)",
              f"Counted once per bound and cut {excepted - pairs}",
              "",
              "Endpoints are counted in each mode, and under each exception that covers them, as in the report's",
              "figures. A set_false_path -hold that repeats the from and to of a set_max_delay covers the same",
              "endpoints, so the third line counts each such pair once. Case analysis covers no path and has",
              "no endpoint figure.",
              "",
              "Reasons"]
    for index, row in enumerate(rows, 1):
        lines.append(f"{index:>3}  {row['reason']}")
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
