import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="the lane's database as placed, for the rule")
parser.add_argument("--top", required=True, help="the top's database, for the lanes built")
parser.add_argument("--top-placed", help="the top's database as placed, for the rule (default: --top)")
parser.add_argument("--lane-final", help="the lane's routed database, counted for information")
parser.add_argument("--master", default="hte_lane")
parser.add_argument("--target", type=int, default=233000)
parser.add_argument("--choices", default="6,7,8")
args = parser.parse_args()

label = "cells"
# The plan sets LANES once, from the cells as placed; the routed counts, which
# add the clock trees and the repairs, are given for information.
lane = sum(database.placed_cells(label, args.lane).values())
top = sum(database.placed_cells(label, args.top_placed or args.top).values())
built = sum(1 for name, _ in database.masters(label, args.top) if name == args.master)
if built == 0:
    database.fail(label, f"no {args.master} in {args.top}")

print(f"{label}: standard cells as placed, without taps, fill and decap")
if args.lane_final and args.top_placed:
    lane_final = sum(database.placed_cells(label, args.lane_final).values())
    top_final = sum(database.placed_cells(label, args.top).values())
    print(f"{label}: routed, for information: lane {lane_final}, top {top_final}, "
          f"all {built} x {lane_final} + {top_final} = {built * lane_final + top_final}")
totals = {count: count * lane + top for count in map(int, args.choices.split(","))}
nearest = min(totals, key=lambda count: abs(totals[count] - args.target))
print(f"{label}: lane {lane}, top {top}, all {built} x {lane} + {top} = {built * lane + top} "
      f"(about {args.target} asked, {100.0 * (built * lane + top) / args.target:.1f}%)")
print(f"{label}: LANES in {args.choices} nearest {args.target}: "
      + ", ".join(f"{count} gives {total}" for count, total in totals.items())
      + f", so {nearest}; {built} built")
database.finish(label, nearest != built)
