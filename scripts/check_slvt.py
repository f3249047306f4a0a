import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="NAME=DATABASE or NAME=NETLIST")
parser.add_argument("--max-percent", type=float, default=32.0)
args = parser.parse_args()

label = "slvt share"
print(f"{label}: cells as placed, without taps, fill and decap, macros and lanes aside")
missed = []
shares = []
for entry in args.levels:
    name, _, path = entry.partition("=")
    count = database.placed_cells(label, path)
    total = sum(count.values())
    share = 100.0 * count["SLVT"] / total
    print(f"{label}: {name} {count['SLVT']} of {total} cells SLVT, {share:.1f}% "
          f"(LVT {count['LVT']}, RVT {count['RVT']}), limit {args.max_percent:.0f}%")
    shares.append(f"{name} {share:.1f}%")
    if share > args.max_percent:
        missed.append(name)
print(f"{label}: {', '.join(shares)} SLVT, at most {args.max_percent:.0f}% at each level")
database.finish(label, missed)
