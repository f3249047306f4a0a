"""Makes the threshold swaps that flow/scripts/eco.tcl chose, on the routed
database, in a database of its own that no router watches, and checks that
every net's wire is as it was.

openroad -python eco_apply.py IN.odb SWAPS OUT.odb

SWAPS holds one line for each cell: its name, its master now and the master
it takes. The run fails if a cell or master is missing, if a cell's master
is not the one named, if the two masters differ in outline or pins, or if
any net's wire differs between IN.odb and the written OUT.odb.
"""
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def wires(block):
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            result[net.getName()] = (wire.count(), wire.length())
    return result


def shapes(master):
    pins = []
    for mterm in master.getMTerms():
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for mpin in mterm.getMPins() for box in mpin.getGeometry())
        pins.append((mterm.getName(), boxes))
    return master.getWidth(), master.getHeight(), sorted(pins)


def fail(message):
    print(f"FAIL: eco_apply: {message}")
    sys.exit(1)


def main():
    source, swaps_path, out = sys.argv[1:4]
    db = load(source)
    block = db.getChip().getBlock()
    before = wires(block)
    swapped = 0
    with open(swaps_path) as swaps:
        for number, line in enumerate(swaps, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{swaps_path}:{number}: unparsed line {line.rstrip()!r}")
            name, was, now = fields
            inst = block.findInst(name)
            if inst is None:
                fail(f"no cell {name}")
            if inst.getMaster().getName() != was:
                fail(f"{name} is {inst.getMaster().getName()}, not {was}")
            master = db.findMaster(now)
            if master is None:
                fail(f"no master {now}")
            if shapes(master) != shapes(inst.getMaster()):
                fail(f"{name}: {was} and {now} differ in outline or pins")
            if not inst.swapMaster(master):
                fail(f"{name}: swap to {now} refused")
            swapped += 1
    odb.write_db(db, out)
    after = wires(load(out).getChip().getBlock())
    if after != before:
        changed = sorted(set(before.items()) ^ set(after.items()))
        fail(f"{len(changed)} wire entries differ, first {changed[:3]}")
    print(f"eco_apply: {swapped} cells swapped, {len(after)} nets' wires unchanged, wrote {out}")


if __name__ == "__main__":
    main()
