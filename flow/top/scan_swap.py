import argparse
import re
import sys

import odb

SYNCHRONISERS = {"hte_sync", "hte_reset_sync"}
FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(SL|L|R)$")

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--scopes", required=True, help="instance path and module of each flattened scope")
parser.add_argument("--enable", default="scan_en")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

synchroniser_scopes = []
with open(args.scopes) as scopes:
    for line in scopes:
        scope, module = line.split()
        if module in SYNCHRONISERS:
            synchroniser_scopes.append(scope + "/")


def plain(inst):
    return inst.getName().replace("\\", "")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


# both stages of every synchroniser stay plain flops
synchronisers = {inst.getName() for inst in block.getInsts()
                 if is_flop(inst) and plain(inst).startswith(tuple(synchroniser_scopes))}
if not synchronisers or len(synchronisers) % 2:
    sys.exit(f"scan_swap: {len(synchronisers)} synchroniser flops, an even number expected")

enable_port = block.findBTerm(args.enable)
if enable_port is None or enable_port.getNet() is None:
    sys.exit(f"scan_swap: no net on port {args.enable}")
enable_net = enable_port.getNet()

swapped = 0
for inst in list(block.getInsts()):
    match = FLOP.match(inst.getMaster().getName())
    if not match or inst.getName() in synchronisers:
        continue
    twin = db.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"scan_swap: {inst.getName()} has no scan twin")

    # the twin has two more pins, so it replaces the flop under the same name and in the same guide
    name = inst.getName()
    group = inst.getGroup()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, name)
    if group is not None:
        group.addInst(scan_flop)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    # SI follows D until the chains are stitched, so that no input floats
    scan_flop.findITerm("SI").connect(nets["D"])
    swapped += 1

left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL")) and inst.getName() not in synchronisers]
if left:
    sys.exit(f"scan_swap: {len(left)} flops without a scan twin, first {left[0]}")

for name in sorted(synchronisers):
    print(f"non-scan synchroniser flop {name}")
print(f"scan flops {swapped}, synchroniser flops {len(synchronisers)}")
odb.write_db(db, args.output)
