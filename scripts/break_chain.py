import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

flop = re.compile(r"\bSDFH\w+\s+(\S+)\s*\((.*?)\);", re.S)
flops = []
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
    flops.append((match, pins))
by_output = {pins.get("QN"): (match, pins) for match, pins in flops}

# the first flop fed straight from another flop takes that flop's own shift
# input instead, so the chain loses one flop and its inversion flips
for match, pins in flops:
    upstream = by_output.get(pins.get("SI"))
    if upstream is None:
        continue
    bypass = upstream[1]["SI"]
    start, end = match.span(2)
    body = re.sub(r"\.SI\([^()]*?\s*\)", f".SI({bypass} )", match.group(2), count=1)
    with open(args.output, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"break_chain: {match.group(1)}/SI moved from {pins['SI']} to {bypass}, "
          f"bypassing {upstream[0].group(1)}")
    sys.exit(0)
sys.exit("break_chain: no flop fed straight from another flop")
