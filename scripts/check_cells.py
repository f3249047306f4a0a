import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--master", default="hte_lane")
parser.add_argument("--target", type=int, default=233000)
parser.add_argument("--choices", default="6,7,8")
args = parser.parse_args()

label = "cells"
lane = sum(database.placed_cells(label, args.lane).values())
top = sum(database.placed_cells(label, args.top).values())
built = sum(1 for name, _ in database.masters(label, args.top) if name == args.master)
if built == 0:
    database.fail(label, f"no {args.master} in {args.top}")

print(f"{label}: standard cells as placed, without taps, fill and decap")
totals = {count: count * lane + top for count in map(int, args.choices.split(","))}
nearest = min(totals, key=lambda count: abs(totals[count] - args.target))
print(f"{label}: lane {lane}, top {top}, all {built} x {lane} + {top} = {built * lane + top} "
      f"(about {args.target} asked, {100.0 * (built * lane + top) / args.target:.1f}%)")
print(f"{label}: LANES in {args.choices} nearest {args.target}: "
      + ", ".join(f"{count} gives {total}" for count, total in totals.items())
      + f", so {nearest}; {built} built")
database.finish(label, nearest != built)
