#!/usr/bin/env python3
"""Standard-cell density of a placed database in square bins, with the delay
cells (HB*) in each, so that crowded regions can be named before routing.

usage: openroad -python cell_density.py DB [--bin UM] [--top N]

Density is the standard cells' area (fill, taps and decaps left out) over the
bin's area outside the macros. Bins with less than a quarter of their area
free of macros are not ranked. A database with no placed standard cell stops
the script with an error.
"""
import argparse
import collections
import re
import sys

import odb

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("db")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    size = args.bin * dbu
    area = collections.Counter()
    hold = collections.Counter()
    blocked = collections.Counter()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            for bx in range(int(box.xMin() // size), int(box.xMax() // size) + 1):
                for by in range(int(box.yMin() // size), int(box.yMax() // size) + 1):
                    x0, y0 = max(box.xMin(), bx * size), max(box.yMin(), by * size)
                    x1, y1 = min(box.xMax(), (bx + 1) * size), min(box.yMax(), (by + 1) * size)
                    if x1 > x0 and y1 > y0:
                        blocked[(bx, by)] += (x1 - x0) * (y1 - y0)
            continue
        if PHYSICAL.match(master.getName()) or not inst.isPlaced():
            continue
        cells += 1
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        key = (int(x // size), int(y // size))
        area[key] += box.getDX() * box.getDY()
        if master.getName().startswith("HB"):
            hold[key] += 1
    if not cells:
        sys.exit(f"{args.db}: no placed standard cell")
    full = size * size
    rows = []
    for key, used in area.items():
        free = full - blocked[key]
        if free < full / 4:
            continue
        rows.append((used / free, key))
    rows.sort(reverse=True)
    print(f"{cells} standard cells, {sum(hold.values())} delay cells, bins of {args.bin:g} um")
    over = {limit: sum(1 for d, _ in rows if d > limit) for limit in (0.6, 0.65, 0.7)}
    print("bins over 0.60 / 0.65 / 0.70: " + " / ".join(str(over[l]) for l in (0.6, 0.65, 0.7)))
    for density, (bx, by) in rows[:args.top]:
        print(f"bin x {bx * args.bin:8.1f} y {by * args.bin:8.1f}: density {density:.2f}  delay cells {hold[(bx, by)]}")
    ranked = sorted(hold.items(), key=lambda item: -item[1])[:args.top]
    print("most delay cells: " + ", ".join(f"({bx * args.bin:g}, {by * args.bin:g}) {n}" for (bx, by), n in ranked))


if __name__ == "__main__":
    main()
