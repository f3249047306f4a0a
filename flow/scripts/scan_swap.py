import argparse
import re
import sys

import odb

FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(SL|L|R)$")

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--keep", required=True, help="synchroniser flops, one name a line")
parser.add_argument("--enable", default="scan_en")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

with open(args.keep) as keep:
    synchronisers = set(keep.read().split())

enable_port = block.findBTerm(args.enable)
if enable_port is None or enable_port.getNet() is None:
    sys.exit(f"scan_swap: no net on port {args.enable}")
enable_net = enable_port.getNet()

swapped = 0
kept = []
for inst in list(block.getInsts()):
    match = FLOP.match(inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    if name in synchronisers:
        kept.append(name)
        continue
    twin = db.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"scan_swap: {name} has no scan twin")

    # the twin has two more pins, so it replaces the flop under the same name
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    # SI follows D until the chains are stitched, so that no input floats
    scan_flop.findITerm("SI").connect(nets["D"])
    swapped += 1

left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))
        and inst.getName() not in kept]
if left:
    sys.exit(f"scan_swap: {len(left)} flops without a scan twin, first {left[0]}")

missing = synchronisers - set(kept)
if missing:
    sys.exit(f"scan_swap: synchroniser flops not found: {sorted(missing)}")

for name in kept:
    print(f"non-scan synchroniser flop {name}")
print(f"scan flops {swapped}, synchroniser flops {len(kept)}")
odb.write_db(db, args.output)
