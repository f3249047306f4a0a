import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the lane as global placement starts")
parser.add_argument("--target", type=float, default=46.0)
parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points either way")
args = parser.parse_args()

label = "lane utilisation"
block = database.block(label, args.database)
microns = float(block.getDbUnitsPerMicron())
cells = 0.0
macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / microns / microns
    if master.isBlock():
        macros += area
    elif not database.PHYSICAL.match(master.getName()):
        cells += area
core = block.getCoreArea()
core_area = core.dx() * core.dy() / microns / microns
if core_area <= 0 or cells <= 0:
    database.fail(label, f"no core or no cells in {args.database}")
share = 100.0 * (cells + macros) / core_area
print(f"{label}: {share:.2f}% = (cells {cells:.1f} + macros {macros:.1f}) / core {core_area:.1f} um2, "
      f"target {args.target:.0f}% within {args.tolerance} points, taps aside")
missed = abs(share - args.target) > args.tolerance
database.finish(label, missed)
