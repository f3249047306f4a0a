#!/usr/bin/env python3
"""Bins a detailed router's marker report by location and prints the
busiest bins with their marker types and layers, so that a slow route's hot
regions can be named.

usage: drc_hotspots.py REPORT [--bin UM] [--top N]

REPORT is a marker report of OpenROAD's detailed router (-output_drc, or one
of its per-iteration files). A line that is neither a marker's type, its
sources, its box nor empty stops the script with an error, and so does a
report with no marker in it.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
SOURCES = re.compile(r"^\s*srcs:")
COMMENT = re.compile(r"^\s*(cmnt|comment):")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: box before any marker type")
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if SOURCES.match(line) or COMMENT.match(line):
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not markers:
        sys.exit(f"{path}: no marker read")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    markers = read_markers(args.report)
    bins = collections.defaultdict(list)
    for kind, layer, x, y in markers:
        bins[(int(x // args.bin), int(y // args.bin))].append((kind, layer))
    kinds = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print(f"markers {len(markers)} in {len(bins)} bins of {args.bin:g} um")
    print("by type and layer: " + ", ".join(f"{k} {l} {n}" for (k, l), n in kinds.most_common(8)))
    ranked = sorted(bins.items(), key=lambda item: -len(item[1]))
    shown = 0
    for (bx, by), items in ranked[:args.top]:
        shown += len(items)
        top = collections.Counter(items).most_common(3)
        print(f"bin x {bx * args.bin:8.1f} y {by * args.bin:8.1f}: {len(items):5d}  "
              + ", ".join(f"{k} {l} {n}" for (k, l), n in top))
    print(f"top {min(args.top, len(ranked))} bins hold {shown} of {len(markers)} markers")


if __name__ == "__main__":
    main()
