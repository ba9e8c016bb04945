#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_points.py : differing points from an eqcheck report
# -----------------------------------------------------------------------------
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []

    # The list is complete only when every point was decided.
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eco_points: verdict {report.get('verdict')}, no difference to patch")
    if diagnosis.get("undecided") != 0 or diagnosis.get("failing_found") != len(failing):
        sys.exit(f"eco_points: {diagnosis.get('undecided')} points undecided, "
                 f"{len(failing)} of {diagnosis.get('failing_found')} differences listed")

    for point in failing:
        name, _, pin = point["golden"].rpartition(":")
        if pin == "data":
            print(f"register {name.split('$')[0]}")
        else:
            print(f"point {point['golden']}")


if __name__ == "__main__":
    main()
