#!/usr/bin/env python3
"""Summary of a detailed router's violation report.

Reads a report written by detailed_route -output_drc (or one of its
per-pass reports) and prints the violations by type and layer, the nets
that carry the most of them, and a count on a grid of tiles over the die,
so that a pass can be read by kind and by place.

    scripts/drc_summary.py REPORT [--die W H] [--tiles NX NY] [--nets N]

A report with a line that is not understood, or with no violation entry
while it is not empty, is an error: the script exits 2 and names the line.
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs: (.*)$")
BBOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")
OTHER = re.compile(r"^\s+(congestion information|comment|cmd|@).*$")


def parse(path):
    entries = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "srcs": [], "bbox": None, "layer": None}
                entries.append(current)
                continue
            if current is None:
                raise ValueError(f"{path}:{number}: text before the first violation: {line!r}")
            match = SRCS.match(line)
            if match:
                current["srcs"] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                current["bbox"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            if OTHER.match(line):
                continue
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    for entry in entries:
        if entry["bbox"] is None:
            raise ValueError(f"{path}: a {entry['type']} violation has no bbox line")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, default=(314.28, 241.92), metavar=("W", "H"))
    parser.add_argument("--tiles", nargs=2, type=int, default=(8, 6), metavar=("NX", "NY"))
    parser.add_argument("--nets", type=int, default=10)
    args = parser.parse_args()

    try:
        entries = parse(args.report)
    except (OSError, ValueError) as error:
        print(f"drc_summary: FAIL, {error}", file=sys.stderr)
        return 2

    print(f"{args.report}: {len(entries)} violations")
    if not entries:
        return 0

    layers = sorted({e["layer"] for e in entries}, key=lambda name: (name.rstrip("0123456789"), int(re.sub(r"\D", "", name) or 0)))
    by_type = collections.Counter(e["type"] for e in entries)
    cells = collections.Counter((e["type"], e["layer"]) for e in entries)
    width = max(len(t) for t in by_type) + 2
    print()
    print("type".ljust(width) + "".join(f"{layer:>7}" for layer in layers) + f"{'all':>8}")
    for kind, count in by_type.most_common():
        print(kind.ljust(width) + "".join(f"{cells[(kind, layer)] or '':>7}" for layer in layers) + f"{count:>8}")

    nets = collections.Counter()
    for entry in entries:
        for src in entry["srcs"]:
            if src.startswith("net:"):
                nets[src[4:]] += 1
    if nets:
        print()
        print(f"nets with the most violations (of {len(nets)} nets named)")
        for net, count in nets.most_common(args.nets):
            print(f"  {count:6}  {net}")

    nx, ny = args.tiles
    w, h = args.die
    grid = collections.Counter()
    for entry in entries:
        x1, y1, x2, y2 = entry["bbox"]
        i = min(nx - 1, max(0, int((x1 + x2) / 2 / w * nx)))
        j = min(ny - 1, max(0, int((y1 + y2) / 2 / h * ny)))
        grid[(i, j)] += 1
    print()
    print(f"violations by tile of {w / nx:.1f} x {h / ny:.1f} um, north at the top")
    print("y \\ x  " + "".join(f"{i * w / nx:>7.0f}" for i in range(nx)))
    for j in reversed(range(ny)):
        print(f"{j * h / ny:>5.0f}  " + "".join(f"{grid[(i, j)]:>7}" for i in range(nx)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
