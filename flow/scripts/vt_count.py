import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")


def masters_of_netlist(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                yield match.group(1)


def masters_of_database(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    for inst in db.getChip().getBlock().getInsts():
        yield inst.getMaster().getName()


parser = argparse.ArgumentParser()
parser.add_argument("design", help="netlist (.v) or database (.odb)")
parser.add_argument("--max-slvt", type=float, default=None)
args = parser.parse_args()

if args.design.endswith(".odb"):
    masters = masters_of_database(args.design)
else:
    masters = masters_of_netlist(args.design)

count = Counter()
for master in masters:
    match = CELL.match(master)
    if not match or PHYSICAL.match(master):
        continue
    count[FLAVOURS[match.group(2)]] += 1

total = sum(count.values())
if total == 0:
    sys.exit(f"vt_count: no standard cells in {args.design}")
slvt_share = count["SLVT"] / total
print(f"cells {total}")
for flavour in ("LVT", "RVT", "SLVT"):
    print(f"cells_{flavour.lower()} {count[flavour]} {100.0 * count[flavour] / total:.1f}%")

if args.max_slvt is not None and slvt_share > args.max_slvt:
    sys.exit(f"vt_count: SLVT share {100 * slvt_share:.1f}% is over {100 * args.max_slvt:.0f}%")
