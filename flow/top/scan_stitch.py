import argparse
import sys
from collections import defaultdict

import odb

# chains of the top: three on clk, one on reg_clk (scan_in and scan_out 0 to 3)
CHAINS = {"clk": [0, 1, 2], "reg_clk": [3]}
STRIPE = 21600

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_clock(iterm):
    """The clock port behind a clock pin, through clock gates and buffers."""
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


flops = defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        clock = root_clock(inst.findITerm("CLK"))
        if clock not in CHAINS:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked from {clock}")
        flops[clock].append(inst)


def snake_key(x, y):
    stripe = x // STRIPE
    return (stripe, y if stripe % 2 == 0 else -y, x)


def snake(insts):
    """Order by location: stripes of STRIPE across x, up one stripe and down the next."""
    return sorted(insts, key=lambda inst: snake_key(*inst.getLocation()))


# The clock tree gives each lane's section of the band a branch of its own
# (nearest lane clock pin in x) and the leg one more, and the tree builder
# grows each clock gate's net apart from its branch. Chain neighbours in two
# such groups see the groups' skew as a hold miss in shift mode (the first
# tree: -55.7 ps at FF after 7,037 hold buffers, most on scan inputs), so the
# chain visits each group whole, in the groups' order along the snake, and
# snakes within it.
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
               key=lambda inst: inst.getBBox().xMin())
lane_x = []
for lane in lanes:
    box = lane.findITerm("clk").getBBox()
    lane_x.append((box.xMin() + box.xMax()) // 2)
die = block.getDieArea()
leg = None
for point in block.getDieAreaPolygon().getPoints():
    if point.getX() not in (die.xMin(), die.xMax()) and point.getY() not in (die.yMin(), die.yMax()):
        leg = (point.getX(), point.getY())


def clock_group(inst):
    net = inst.findITerm("CLK").getNet()
    source = driver(net)
    gate = source.getInst().getName() if source and source.getInst().getMaster().getName().startswith("ICG") else ""
    x, y = inst.getLocation()
    if leg and y >= leg[1] and x < leg[0]:
        branch = "leg"
    elif lane_x:
        branch = min(range(len(lane_x)), key=lambda index: abs(x - lane_x[index]))
    else:
        branch = 0
    return (str(branch), gate)


def grouped(insts):
    groups = defaultdict(list)
    for inst in insts:
        groups[clock_group(inst)].append(inst)
    def centre(members):
        xs = sorted(inst.getLocation()[0] for inst in members)
        ys = sorted(inst.getLocation()[1] for inst in members)
        return snake_key(xs[len(xs) // 2], ys[len(ys) // 2])
    order = sorted(groups.values(), key=centre)
    return [inst for members in order for inst in snake(members)], len(groups)


lines = []
for clock, chains in CHAINS.items():
    ordered, group_count = grouped(flops[clock])
    print(f"clock {clock}: {len(ordered)} flops in {group_count} clock groups")
    size = -(-len(ordered) // len(chains))
    for number, chain in enumerate(chains):
        members = ordered[number * size:(number + 1) * size]
        if not members:
            sys.exit(f"scan_stitch: chain {chain} on {clock} is empty")

        scan_in = block.findBTerm(f"scan_in[{chain}]")
        source = scan_in.getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_in_{chain}")
            scan_in.connect(source)
        loads = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            source = loads[0].getInst().findITerm("Y").getNet()
        for inst in members:
            shift_in = inst.findITerm("SI")
            shift_in.disconnect()
            shift_in.connect(source)
            source = inst.findITerm("QN").getNet()

        # the chain output replaces the tie-off of the RTL at the port's buffer
        port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
        buffer = driver(port_net)
        if buffer is None or buffer.getInst().getMaster().getName().startswith("TIE"):
            sys.exit(f"scan_stitch: scan_out[{chain}] has no buffer to take the chain")
        feed = buffer.getInst().findITerm("A")
        feed.disconnect()
        feed.connect(source)

        # every hop leaves from QN, so each flop inverts the shifted data
        lines.append(f"chain {chain} clock {clock} flops {len(members)} inverting {len(members) % 2 == 1} "
                     f"first {members[0].getName()} last {members[-1].getName()}")

# tie cells left without loads go
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIELO"):
        net = inst.findITerm("L").getNet()
        if net is None or len(net.getITerms()) == 1 and not net.getBTerms():
            if net is not None:
                odb.dbNet.destroy(net)
            odb.dbInst.destroy(inst)

with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
odb.write_db(db, args.output)
