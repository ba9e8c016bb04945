#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_excerpt.py : report lines for a run record
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

REQUIRED = ("slack", "ir", "drc", "lvs", "power", "mutants", "coverage", "goals", "equiv", "crossings")
MACHINE_PATH = re.compile(r"(?<![\w.$])/(work|var|tmp|opt|root|home|usr)/")


def fail(message):
    print(f"signoff_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Configuration
# =============================================================================

# Included files add up, as in the sign-off command. Paths under build/ are
# taken from the build folder that holds the report.
def read_config(path, root, build, seen=None):
    seen = seen if seen is not None else set()
    if path in seen:
        return {"mode": [], "corner": []}
    seen.add(path)
    if not path.is_file():
        fail(f"configuration {path} is missing")
    config = tomllib.loads(path.read_text())
    tables = {"mode": list(config.get("mode", [])), "corner": list(config.get("corner", []))}

    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include.startswith("build/"):
            included = build / include.removeprefix("build/")
        else:
            included = root / include
        more = read_config(included, root, build, seen)
        tables["mode"] += more["mode"]
        tables["corner"] += more["corner"]
    return tables


# A mode without its own corners is timed at every corner of the
# configuration, or else at the kit's, which the report's corners check lists.
def configured_modes(config, report):
    kit_corners = [item["name"].removeprefix("files/")
                   for item in report["checks"].get("corners", {}).get("items", [])
                   if item["name"].startswith("files/")]
    default = [corner["name"] for corner in config["corner"]] or kit_corners
    modes = []
    for mode in config["mode"]:
        corners = mode.get("corners", default)
        if not corners:
            fail(f"mode {mode['name']} names no corner, and the report lists none")
        modes.append((mode["name"], corners))
    if not modes:
        fail("the configuration names no mode")
    return modes


# =============================================================================
# Excerpt
# =============================================================================

def figure_text(value):
    return f"{value:.6g}" if isinstance(value, float) else str(value)


# Every check of the report is quoted with its items, figures and notes, in
# the report's order. The slack items are taken by configured mode and corner.
def excerpt(config_path, report_path, root):
    build = report_path.resolve().parents[2]
    report = json.loads(report_path.read_text())
    config = read_config(config_path, root, build)
    checks = report.get("checks", {})

    missing = [name for name in REQUIRED if name not in checks]
    if missing:
        fail(f"{report_path} has no section {', '.join(missing)}")

    lines = [f"{report['name']}: {report['verdict']}"]
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")

    slack = checks["slack"]["items"]
    for mode, corners in configured_modes(config, report):
        for corner in corners:
            items = [item for item in slack if item["name"].endswith(f"/{mode}/{corner}")]
            kinds = {item["name"].split("/")[0] for item in items}
            if not {"setup", "hold"} <= kinds:
                fail(f"{report_path} has no setup or hold item for mode {mode} at corner {corner}")
            for item in items:
                lines.append(f"  {item['status'].upper():5} {item['name']:24} {item['text']}")

    for name, check in checks.items():
        if name != "slack":
            if "status" not in check or "items" not in check:
                fail(f"{report_path} gives no status or items for check {name}")
            if not check["items"]:
                lines.append(f"  {check['status'].upper():5} {name}")
            for item in check["items"]:
                lines.append(f"  {item['status'].upper():5} {name + '/' + item['name']:24} {item['text']}")
        figures = check.get("figures", {})
        if figures:
            values = [f"{key} {figure_text(entry['value'])}" for key, entry in figures.items()]
            lines.append(f"        {name} figures: {', '.join(values)}")
        for note in check.get("notes", []):
            lines.append(f"        {name} note: {note}")

    # Report paths are written relative to the build folder
    text = "\n".join(lines)
    for folder in {build, report_path.absolute().parents[2]}:
        text = text.replace(f"{folder}/", "build/")
    outside = MACHINE_PATH.search(text)
    if outside:
        fail(f"{report_path} quotes a path outside the build folder ({outside.group(0)}...)")
    return text


# =============================================================================
# Project checks
# =============================================================================

# Each report must carry its summary line and every row named here, so that a
# cut or stale report fails instead of leaving a gap in the record.
FLAT_ROWS = [f"{mode}_{corner}_{port}{kind}_wns_ps" for mode in ("func", "shift") for corner in ("slow", "fast")
             for port in ("", "port_") for kind in ("setup", "hold")] + \
            [f"{corner}_{row}" for corner in ("slow", "fast") for row in ("sinks", "insertion_ps", "skew_ps")]
ROUTED_ROWS = ["cells", "slvt_share_pct", "utilization_pct"] + \
              [f"{corner}_{row}" for corner in ("slow", "fast")
               for row in ("sinks", "insertion_ps", "skew_ps", "sram_slew_ps")]
PORT_ROWS = ["interface", "MAC output", "lane output", "APB output", "scan output", "ports outside every interface:"]

OWN_REPORTS = {
    "flat":   ("flat timing, insertion and skew across the levels", FLAT_ROWS, "check_flat: "),
    "routed": ("routed partition, insertion and skew", ROUTED_ROWS, "check_routed: "),
    "ports":  ("first cell at each port, by interface", PORT_ROWS, "ports off their named buffer: "),
}


def own_report(kind, path, build):
    title, rows, summary = OWN_REPORTS[kind]
    if not path.is_file():
        fail(f"{kind} report {path} is missing")
    lines = path.read_text().splitlines()
    absent = [row for row in rows if not any(line.startswith(row + " ") for line in lines)]
    if absent:
        fail(f"{kind} report {path} has no row {', '.join(absent)}")
    if not lines[-1].startswith(summary):
        fail(f"{kind} report {path} does not end with its summary line ({summary.strip()})")

    shown = str(path.resolve()).replace(f"{build.resolve()}/", "build/")
    if MACHINE_PATH.search(shown):
        shown = path.name
    return "\n".join([f"{title} ({shown})"] + [f"  {line}" for line in lines])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("CONFIG", "REPORT"),
                        help="sign-off configuration and the report.json of its run")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root of the configurations")
    parser.add_argument("--build", type=Path, help="build folder that holds the project reports")
    for kind, (title, _, _) in OWN_REPORTS.items():
        parser.add_argument(f"--{kind}", type=Path, action="append", default=[], help=title)
    args = parser.parse_args()

    blocks = [excerpt(Path(config), Path(report), args.root) for config, report in args.level]
    build = args.build or Path(args.level[0][1]).resolve().parents[2]
    for kind in OWN_REPORTS:
        blocks += [own_report(kind, path, build) for path in getattr(args, kind)]
    print("Generated by flow/signoff_excerpt.py from the sign-off reports of each level and the project's own checks.")
    for block in blocks:
        print()
        print(block)


if __name__ == "__main__":
    main()
