import argparse
import re
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--south", default="eth_", help="prefix of the pins on the south edge")
parser.add_argument("--halo", type=float, required=True, help="keep-out beside the srams, in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Pins alternate between M3 and M5 on a 0.288 um repeat, half a repeat
# apart, each on its own layer's track grid. An M5 slot in line with an M5
# strap is left out, since the strap's end would close its way in.
PITCH = 288
LAYERS = {"M3": (9, 18, 37), "M5": (156, 24, 84)}

straps = []
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M5":
                straps.append((box.xMin() - 100, box.xMax() + 100))

# pins stay between the srams and their halos
halo = int(args.halo * dbu)
middle = (die.xMin() + die.xMax()) / 2
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west = max([box.xMax() for box in macros if box.xMax() < middle], default=die.xMin()) + halo
east = min([box.xMin() for box in macros if box.xMin() > middle], default=die.xMax()) - halo
slots = []
for layer, (offset, width, _) in LAYERS.items():
    x = offset
    while x < west:
        x += PITCH
    while x + width < east:
        if layer == "M3" or not any(x0 < x < x1 for x0, x1 in straps):
            slots.append((x, layer))
        x += PITCH
slots.sort()


def bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# each bus is a group, kept in bit order and centred over its logic
groups = defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bus, index = bit(bterm.getName())
    groups[bus].append((index, bterm))


def logic_x(bterms):
    xs = []
    for bterm in bterms:
        net = bterm.getNet()
        if net is None:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.isPlaced() and not inst.getMaster().isBlock():
                box = inst.getBBox()
                xs.append((box.xMin() + box.xMax()) / 2)
    return sum(xs) / len(xs) if xs else (die.xMin() + die.xMax()) / 2


for edge in ("north", "south"):
    members = [(logic_x([b for _, b in bits]), bus, [b for _, b in sorted(bits)])
               for bus, bits in groups.items() if (bus.startswith(args.south)) == (edge == "south")]
    members.sort(key=lambda member: (member[0], member[1]))
    count = sum(len(bterms) for _, _, bterms in members)
    if count > len(slots):
        raise SystemExit(f"pins: {count} pins for {len(slots)} slots on the {edge} edge")

    # pack in order of the logic, each group starting at its wanted slot or
    # after the group before, then push back from the east end if needed
    starts = []
    next_free = 0
    for x, _, bterms in members:
        wanted = min(range(len(slots)), key=lambda i: abs(slots[i][0] - x)) - len(bterms) // 2
        start = max(wanted, next_free)
        starts.append(start)
        next_free = start + len(bterms)
    limit = len(slots)
    for position in range(len(members) - 1, -1, -1):
        size = len(members[position][2])
        starts[position] = min(starts[position], limit - size)
        limit = starts[position]

    for (_, bus, bterms), start in zip(members, starts):
        for offset, bterm in enumerate(bterms):
            x, layer = slots[start + offset]
            _, width, length = LAYERS[layer]
            for old in list(bterm.getBPins()):
                odb.dbBPin.destroy(old)
            pin = odb.dbBPin.create(bterm)
            if edge == "north":
                y0, y1 = die.yMax() - length, die.yMax()
            else:
                y0, y1 = die.yMin(), die.yMin() + length
            odb.dbBox.create(pin, tech.findLayer(layer), x - width // 2, y0, x + width // 2, y1)
            pin.setPlacementStatus("PLACED")
        print(f"{edge} {bus}: {len(bterms)} pins from x {slots[start][0] / dbu:.3f} "
              f"to {slots[start + len(bterms) - 1][0] / dbu:.3f} um")

odb.write_db(db, args.output)
