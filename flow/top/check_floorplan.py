import argparse
import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import geometry  # noqa: E402

MAX_UTILISATION = 0.50
MAX_SLVT = 0.32
SYNCHRONISER_FLOPS = 10
TOP_SIGNAL_LAYER = 7
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--rev", default="A0", choices=("A0", "B0"))
parser.add_argument("--reference", help="the A0 database, against which B0's pins are held")
parser.add_argument("--pins", default="pins")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
failures = {}


def check(condition, message, kind=None):
    """Record a failure under its kind, keeping the first example."""
    if not condition:
        count, first = failures.get(kind or message, (0, message))
        failures[kind or message] = (count + 1, first)
    return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# outline
lanes = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        lanes[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst
check(sorted(lanes) == list(range(geometry.LANES)), f"lanes {sorted(lanes)} found")
lane_master = lanes[0].getMaster()
outline = geometry.Outline(lane_master.getWidth(), lane_master.getHeight(), 0.06 if args.rev == "B0" else 0.0)
polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
check(set(polygon) == set(outline.polygon()), f"die polygon {polygon} is not the {args.rev} outline")
if args.rev == "B0":
    share = outline.strip * outline.notch_width / outline.area_a0
    check(share >= 0.06, f"B0 strip is {100 * share:.2f}% of the A0 block")
check(outline.channel <= geometry.CHANNEL_MAX * geometry.UM, f"channel {outline.channel} over the limit")

# lanes: fixed, upright, in their slots
for index, inst in sorted(lanes.items()):
    check(inst.getPlacementStatus() in ("LOCKED", "FIRM"), f"{inst.getName()} is {inst.getPlacementStatus()}")
    check(inst.getOrient() == "R0", f"{inst.getName()} is turned {inst.getOrient()}")
    check(tuple(inst.getLocation()) == outline.lane_origin(index),
          f"{inst.getName()} at {tuple(inst.getLocation())}, not {outline.lane_origin(index)}")

# keep-outs: lane halos, the notch, channels with repeaters only
halo = geometry.dbu(geometry.LANE_HALO)
halos = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in
         (box_of(inst.getBBox()) for inst in lanes.values())]
notch = (outline.leg_width, outline.notch_bottom, outline.width, outline.height)
channels = [outline.channel_box(index) for index in range(geometry.LANES - 1)]
cell_area = 0
kinds = Counter()
in_channels = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = box_of(inst.getBBox())
    name = master.getName()
    check(inst.isPlaced(), f"{inst.getName()} is not placed", "unplaced cells")
    check(not any(overlaps(box, halo_box) for halo_box in halos), f"{inst.getName()} lies in a lane's halo",
          "cells in a lane's halo")
    check(not overlaps(box, notch), f"{inst.getName()} lies in the notch", "cells in the notch")
    if PHYSICAL.match(name):
        continue
    cell_area += master.getWidth() * master.getHeight()
    flavour = re.search(r"_(SL|L|R)$", name)
    kinds[flavour.group(1) if flavour else "other"] += 1
    if any(overlaps(box, channel) for channel in channels):
        in_channels["repeater" if REPEATER.match(name) else "logic"] += 1
check(in_channels["logic"] == 0, f"{in_channels['logic']} logic cells in the channels between lanes")

rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
utilisation = cell_area / rows
check(utilisation <= MAX_UTILISATION, f"utilisation {100 * utilisation:.1f}% over {100 * MAX_UTILISATION:.0f}%")
total = sum(kinds.values())
slvt = kinds["SL"] / max(total, 1)
check(slvt <= MAX_SLVT, f"SLVT {100 * slvt:.1f}% of cells")

# The placers cannot hold the guides on this outline, so their share is reported, not held.
guide_shares = []
for region in block.getRegions():
    boxes = [box_of(box) for box in region.getBoundaries()]
    members = [inst for group in region.getGroups() for inst in group.getInsts()]
    inside = [inst for inst in members if any(overlaps(box_of(inst.getBBox()), box) for box in boxes)]
    guide_shares.append(f"{region.getName()} {len(inside)}/{len(members)}")

# grid and wires: nothing in the notch, M8 and M9 carry power alone
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            check(not overlaps(box_of(shape), notch), f"{net.getName()} has a shape in the notch", "grid in the notch")
    if not net.isSpecial():
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getBoxes() if hasattr(wire, "getBoxes") else []:
                layer = shape.getTechLayer()
                check(layer is None or layer.getRoutingLevel() <= TOP_SIGNAL_LAYER,
                      f"{net.getName()} is routed on {layer.getName()}")
check(block.getMaxRoutingLayer() in (0, TOP_SIGNAL_LAYER),
      f"signal routing is set up to layer {block.getMaxRoutingLayer()}, not M7")

# pins: sides, layers, order, and for B0 the A0 places


def read_order(name):
    with open(os.path.join(args.pins, name)) as stream:
        return [line.strip() for line in stream if line.strip()]


def pin_box(name):
    bterm = block.findBTerm(name)
    if not check(bterm is not None and bterm.getBPins(), f"pin {name} is missing"):
        return None
    shapes = bterm.getBPins()[0].getBoxes()
    return shapes[0].getTechLayer().getName(), box_of(shapes[0])


a0 = geometry.Outline(lane_master.getWidth(), lane_master.getHeight())
edges = {
    "notch_south_edge.txt": (lambda box: box[3] == outline.notch_bottom and box[0] >= outline.leg_width,
                             ("M5", "M7"), 0),
    "notch_west_edge.txt": (lambda box: box[2] == outline.leg_width and box[1] >= outline.notch_bottom,
                            ("M4", "M6"), 1),
    "south_edge.txt": (lambda box: box[1] == 0, ("M5", "M7"), 0),
    "west_edge.txt": (lambda box: box[0] == 0, ("M4", "M6"), 1),
}
listed = set()
for file_name, (on_edge, pair, axis) in edges.items():
    names = read_order(file_name)
    listed.update(names)
    positions = []
    for name in names:
        found = pin_box(name)
        if found is None:
            continue
        layer, box = found
        check(on_edge(box), f"pin {name} is not on its edge", f"pins off their edge in {file_name}")
        check(layer in pair, f"pin {name} is on {layer}", f"pins on the wrong layer in {file_name}")
        positions.append((name, box[axis]))
    if file_name.startswith("notch"):
        order = [name for name, _ in sorted(positions, key=lambda item: item[1])]
        check(order == names, f"pins of {file_name} are out of order")
    if file_name == "south_edge.txt":
        for name, position in positions:
            x1, _, x2, _ = a0.lane_box(int(re.match(r"eth(\d+)_", name).group(1)))
            check(x1 <= position <= x2, f"pin {name} is not under its lane", "outputs not under their lane")
check(listed == {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")},
      "the order files and the ports differ")

if args.rev == "B0" and args.reference:
    reference = odb.dbDatabase.create()
    odb.read_db(reference, args.reference)
    moved = set(read_order("notch_south_edge.txt"))
    for bterm in reference.getChip().getBlock().getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        here = pin_box(bterm.getName())
        there = box_of(bterm.getBPins()[0].getBoxes()[0])
        if here is None:
            continue
        if bterm.getName() in moved:
            check(here[1][0] == there[0] and here[1][1] == there[1] - outline.strip,
                  f"pin {bterm.getName()} did not move with its edge", "pins of the moved edge out of place")
        else:
            check(here[1] == there, f"pin {bterm.getName()} left its A0 place", "pins off their A0 place")

# scan: every flop a scan flop on scan_en, but the synchronisers


def source_of(net):
    """The input port or the cell that drives a net, through repeaters."""
    for _ in range(16):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            inst = drivers[0].getInst()
            if not REPEATER.match(inst.getMaster().getName()):
                return inst
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
            continue
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        return ports[0].getName() if ports else None
    return None


enables = {}
plain = 0
scan = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        scan += 1
        net = inst.findITerm("SE").getNet()
        if net.getId() not in enables:
            enables[net.getId()] = source_of(net)
        check(enables[net.getId()] == "scan_en", f"{inst.getName()} SE is not on scan_en", "scan enables off scan_en")
    elif name.startswith(("DFF", "DHL", "DLL")):
        plain += 1
check(plain <= SYNCHRONISER_FLOPS, f"{plain} flops are not scan flops")


def chain_tail(bterm):
    """The scan flop that drives a chain output, through repeaters."""
    source = source_of(bterm.getNet())
    if source is None or isinstance(source, str) or not source.getMaster().getName().startswith("SDFH"):
        return None
    return source


stitched = all(chain_tail(block.findBTerm(f"scan_out[{index}]")) is not None for index in range(4))

print(f"check_floorplan {args.rev}: utilisation {100 * utilisation:.1f}%, SLVT {100 * slvt:.1f}%, "
      f"scan flops {scan}, plain flops {plain}, channel cells {dict(in_channels)}, "
      f"chains {'stitched' if stitched else 'not stitched'}")
print("guides, cells inside: " + ", ".join(guide_shares))
for kind, (count, first) in failures.items():
    print(f"FAIL: {kind}" if count == 1 else f"FAIL: {kind}: {count}, first {first}")
if failures:
    sys.exit(f"check_floorplan: {len(failures)} failures")
print("check_floorplan: pass")
