#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_withdrawn.py : no withdrawn macro in any build view
# -----------------------------------------------------------------------------
import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"
VIEWS = (".v", ".sv", ".def", ".lef", ".txt", ".mk", ".lib", ".sdc", ".spef", ".gds")


def plain_name(path):
    return path.name[:-3] if path.name.endswith(".gz") else path.name


def is_view(path):
    return any(plain_name(path).endswith(suffix) for suffix in VIEWS)


def lines(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        yield from handle


# A GDS holds each cell name in a string record, so it is searched as bytes.
def binary_hit(path):
    name = WITHDRAWN.encode()
    opener = gzip.open if path.name.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as handle:
        while block := handle.read(1 << 22):
            if name in tail + block:
                return True
            tail = block[-len(name):]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", type=Path)
    args = parser.parse_args()

    files = []
    for path in args.paths:
        if path.is_dir():
            files.extend(sorted(item for item in path.rglob("*") if item.is_file() and is_view(item)))
        elif path.is_file():
            files.append(path)
        else:
            print(f"check_withdrawn: {path} does not exist", file=sys.stderr)
            sys.exit(2)

    hits = 0
    for path in files:
        if plain_name(path).endswith(".gds"):
            if binary_hit(path):
                print(f"{path}: names {WITHDRAWN}")
                hits += 1
            continue
        for number, line in enumerate(lines(path), 1):
            if WITHDRAWN in line:
                print(f"{path}:{number}: names {WITHDRAWN}")
                hits += 1
                break

    print(f"check_withdrawn: {len(files)} views read, {hits} name {WITHDRAWN}")
    sys.exit(1 if hits or not files else 0)


if __name__ == "__main__":
    main()
