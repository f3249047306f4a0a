import argparse
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--report", required=True)
parser.add_argument("--order", required=True, help="chain order, one flop a line")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Clock root of a flop, through clock gates and buffers. Chains never mix
# roots, since a lockup would be needed where they meet.
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            return None
        net = clock_inputs[0].getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("scan_stitch: no scan flops")
roots = defaultdict(list)
for flop in flops:
    roots[clock_root(flop)].append(flop)
if len(roots) != 1 or None in roots:
    sys.exit(f"scan_stitch: flops on clock roots {sorted(map(str, roots))}, expected one")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Each chain takes a vertical strip, runs south along its west half and
# back north along its east half, in bands of rows walked in alternate
# directions, so that it starts and ends near the north edge's scan pins.
band = 8 * block.getRows()[0].getSite().getHeight()
flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
size = -(-len(flops) // args.chains)
chains = []
for index in range(args.chains):
    strip = flops[index * size:(index + 1) * size]
    half = len(strip) // 2
    down, up = strip[:half], strip[half:]

    def walk(group, southward):
        rows = defaultdict(list)
        for inst in group:
            rows[int(centre(inst)[1] // band)].append(inst)
        order = []
        for number, row in enumerate(sorted(rows, reverse=southward)):
            row_flops = sorted(rows[row], key=lambda inst: (centre(inst)[0], inst.getName()))
            order += row_flops[::-1] if number % 2 else row_flops
        return order

    chains.append(walk(down, True) + walk(up, False))


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


def remove_dangling(net):
    while net is not None and not net.getBTerms() and not [
            iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
        source = driver(net)
        odb.dbNet.destroy(net)
        if source is None:
            return
        cell = source.getInst()
        inputs = [iterm.getNet() for iterm in cell.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        odb.dbInst.destroy(cell)
        net = inputs[0] if len(inputs) == 1 else None


report = open(args.report, "w")
order = open(args.order, "w")
print("chain flops inversions scan_in scan_out first last", file=report)
for index, chain in enumerate(chains):
    scan_in = port_net(f"{args.scan_in}[{index}]")
    scan_out = port_net(f"{args.scan_out}[{index}]")

    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet.create(block, f"{args.scan_in}[{index}]")
        scan_in.connect(in_net)
    previous = in_net
    for flop in chain:
        select = flop.findITerm("SI")
        select.disconnect()
        select.connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_chain{index}_{flop.getName()}_qn")
            flop.findITerm("QN").connect(previous)
        print(f"{index} {flop.getName()}", file=order)

    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old is not None and old.getName() != previous.getName():
        remove_dangling(old)

    # every scan flop inverts, since SDFH has only QN
    print(f"{index} {len(chain)} {len(chain)} {scan_in.getName()} {scan_out.getName()} "
          f"{chain[0].getName()} {chain[-1].getName()}", file=report)
report.close()
order.close()

print(f"scan chains {len(chains)}, flops {len(flops)}, clock root {next(iter(roots))}")
odb.write_db(db, args.output)
