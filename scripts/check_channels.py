import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the top, placed")
parser.add_argument("--master", default="hte_lane")
parser.add_argument("--max-um", type=float, default=12.0)
parser.add_argument("--lanes", type=int, default=0, help="lane instances expected, 0 for any")
parser.add_argument("--lane-db", help="the lane's own database, whose die the top's view must match")
args = parser.parse_args()

label = "lane channels"
block = database.block(label, args.database)
microns = float(block.getDbUnitsPerMicron())
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == args.master),
               key=lambda inst: inst.getBBox().xMin())
if len(lanes) < 2 or args.lanes and len(lanes) != args.lanes:
    database.fail(label, f"{len(lanes)} instances of {args.master} in {args.database}")
if any(not inst.isPlaced() for inst in lanes):
    database.fail(label, "a lane is not placed")

if args.lane_db:
    die = database.block(label, args.lane_db).getDieArea()
    lane_microns = float(database.block(label, args.lane_db).getDbUnitsPerMicron())
    view = lanes[0].getMaster()
    if (view.getWidth() / microns, view.getHeight() / microns) != (die.dx() / lane_microns, die.dy() / lane_microns):
        database.fail(label, f"the top's lane view is {view.getWidth() / microns} x {view.getHeight() / microns} um, "
                             f"the lane's die {die.dx() / lane_microns} x {die.dy() / lane_microns} um")

# gap between neighbours in x
gaps = []
for left, right in zip(lanes, lanes[1:]):
    a, b = left.getBBox(), right.getBBox()
    if min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()):
        database.fail(label, f"{left.getName()} and {right.getName()} are not side by side")
    gaps.append(((b.xMin() - a.xMax()) / microns, left.getName(), right.getName()))
widest = max(gaps)
narrowest = min(gaps)
print(f"{label}: {len(lanes)} lanes, channels {narrowest[0]:.3f} to {widest[0]:.3f} um "
      f"(widest {widest[1]} to {widest[2]}), limit {args.max_um:.0f} um")
missed = widest[0] > args.max_um or narrowest[0] < 0
database.finish(label, missed)
