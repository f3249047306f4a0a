import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--remove-every", type=int, help="remove every Nth standard cell")
parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "MICRONS"), help="move an instance east")
parser.add_argument("--remove", help="remove one instance")
parser.add_argument("--to-slvt", action="store_true", help="swap every RVT cell for its SLVT twin")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()

if args.remove_every:
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
    for inst in cells[::args.remove_every]:
        odb.dbInst.destroy(inst)
    print(f"fault_database: {len(cells[::args.remove_every])} cells removed")
if args.move:
    inst = block.findInst(args.move[0])
    if inst is None:
        sys.exit(f"fault_database: no instance {args.move[0]}")
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(float(args.move[1]) * microns), y)
    inst.setPlacementStatus(status)
    print(f"fault_database: {args.move[0]} moved {args.move[1]} um east")
if args.remove:
    inst = block.findInst(args.remove)
    if inst is None:
        sys.exit(f"fault_database: no instance {args.remove}")
    odb.dbInst.destroy(inst)
    print(f"fault_database: {args.remove} removed")
if args.to_slvt:
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            twin = db.findMaster(name[:-1] + "SL")
            if twin is not None:
                inst.swapMaster(twin)
                swapped += 1
    print(f"fault_database: {swapped} cells swapped to SLVT")
odb.write_db(db, args.output)
