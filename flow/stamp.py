#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py : content digest of a stage's sources
# -----------------------------------------------------------------------------
import argparse
import hashlib
import os
from pathlib import Path


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("sources", nargs="*", type=Path)
    args = parser.parse_args()

    # Sources, then settings
    lines = [f"{digest(source.read_bytes())}  {source}" for source in args.sources]
    lines.append(f"{digest(os.environ.get('STAMP_SETTINGS', '').encode())}  (settings)")

    old = args.stamp.read_text().splitlines() if args.stamp.exists() else []
    if lines == old:
        return

    # Changed sources
    if old:
        changed = [line.split("  ", 1)[1] for line in lines if line not in old]
        print(f"{args.stamp}: {' '.join(changed) or 'source list'} changed")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
