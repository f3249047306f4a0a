import re
import sys

import odb

UTILISATION = (0.44, 0.48)
HALO = (2.16, 1.08)
CHAINS = 4
SIGNAL_LAYERS = {"M3", "M5"}
SUPPLY_LAYERS = {"M5"}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
faults = []


def um(value):
    return value / dbu


# utilisation over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts())
utilisation = cell_area / (core.dx() * core.dy())
print(f"utilisation {100 * utilisation:.1f}%")
if not UTILISATION[0] <= utilisation <= UTILISATION[1]:
    faults.append(f"utilisation {100 * utilisation:.1f}% outside {UTILISATION}")

# srams flush with the east and west edges, pins facing the centre
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 4:
    faults.append(f"{len(macros)} macros, expected 4")
for macro in macros:
    box = macro.getBBox()
    orient = macro.getOrient()
    if box.xMin() == die.xMin():
        expected = "MY"
    elif box.xMax() == die.xMax():
        expected = "R0"
    else:
        faults.append(f"{macro.getName()} is not flush with the east or west edge")
        continue
    if orient != expected:
        faults.append(f"{macro.getName()} is {orient}, expected {expected} to face the centre")
    north = box.yMin() > (die.yMin() + die.yMax()) / 2
    counter = "count" in macro.getName()
    if north == counter:
        faults.append(f"{macro.getName()} in the {'north' if north else 'south'} half")

# keep-outs beside the srams: a placement blockage over each halo, and no row in it
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
rows = [row.getBBox() for row in block.getRows()]
for macro in macros:
    box = macro.getBBox()
    x0 = box.xMin() - int(HALO[0] * dbu)
    x1 = box.xMax() + int(HALO[0] * dbu)
    y0 = box.yMin() - int(HALO[1] * dbu)
    y1 = box.yMax() + int(HALO[1] * dbu)
    if not any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages):
        faults.append(f"no placement blockage over the halo of {macro.getName()}")
    if any(r.xMin() < x1 and x0 < r.xMax() and r.yMin() < y1 and y0 < r.yMax() for r in rows):
        faults.append(f"rows reach into the halo of {macro.getName()}")

# pin sides, layers and bus order
order = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        faults.append(f"pin {name} is not placed")
        continue
    layers = {box.getTechLayer().getName() for box in boxes}
    if bterm.getSigType() in ("POWER", "GROUND"):
        if layers - SUPPLY_LAYERS:
            faults.append(f"supply {name} on {sorted(layers)}")
        continue
    if layers - SIGNAL_LAYERS:
        faults.append(f"pin {name} on {sorted(layers)}")
    box = boxes[0]
    side = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "other"
    expected = "south" if name.startswith("eth_") else "north"
    if side != expected:
        faults.append(f"pin {name} on the {side} edge, expected {expected}")
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if match:
        order.setdefault(match.group(1), []).append((int(match.group(2)), box.xMin()))
for bus, bits in order.items():
    xs = [x for _, x in sorted(bits)]
    if xs != sorted(xs):
        faults.append(f"bus {bus} is out of order")

# chains from scan_in to scan_out through every scan flop once
scan_flops = {inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")}
stitched = set()
for index in range(CHAINS):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length = 0
    while net is not None:
        loads = [iterm for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]
        if len(loads) != 1:
            break
        flop = loads[0].getInst()
        if flop.getName() in stitched:
            faults.append(f"chain {index} loops at {flop.getName()}")
            break
        stitched.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    ends = net is not None and any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms())
    if not ends:
        faults.append(f"chain {index} does not reach scan_out[{index}]")
    print(f"chain {index}: {length} flops, {length % 2} net inversion")
missed = scan_flops - stitched
if missed:
    faults.append(f"{len(missed)} scan flops in no chain, first {sorted(missed)[0]}")

for fault in faults:
    print(f"FAIL: {fault}")
if faults:
    sys.exit(1)
print("floorplan and scan: pass")
