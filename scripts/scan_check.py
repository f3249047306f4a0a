import argparse
import os
import re
import subprocess
import sys

import netlist as netlists

KIT_MODELS = "asap7_cells.v"
HEAD = 48

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="module name of the level")
parser.add_argument("--db", help="database the netlist is written from when stale")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the flow's chain report")
parser.add_argument("--lane-netlist", help="top only: the lane's netlist, for the lane's ports")
parser.add_argument("--lane-db", help="top only: database the lane's netlist is written from when stale")
parser.add_argument("--lane-chains", help="top only: the lane's chain report, for its stand-in")
parser.add_argument("--lane-bits", default="4,4", help="top only: first top scan bit of lane 0, chains a lane")
parser.add_argument("--lane-model", choices=("chains", "netlist"), default="chains",
                    help="top only: lanes as shift registers of their chains' lengths, or as their netlist")
parser.add_argument("--memory-model", default="tb/models/fakeram_256x64.sv")
parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
parser.add_argument("--work", required=True)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
label = f"scan {args.level}"


def fail(message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL")
    sys.exit(1)


def read_chains(path):
    """Scan bit to (flops, inverting), from either level's report."""
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    chains = {}
    lane_style = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S+\s+\S+$")
    top_style = re.compile(r"^chain\s+(\d+)\s+clock\s+\S+\s+flops\s+(\d+)\s+inverting\s+(True|False)\s+first\s+\S+\s+last\s+\S+$")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("chain flops"):
                continue
            match = lane_style.match(line)
            if match:
                number, flops, inversions, scan_in, scan_out = map(int, match.groups())
                if not number == scan_in == scan_out:
                    fail(f"chain {number} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                chains[number] = (flops, inversions % 2 == 1)
                continue
            match = top_style.match(line)
            if match:
                number, flops = int(match.group(1)), int(match.group(2))
                if (flops % 2 == 1) != (match.group(3) == "True"):
                    fail(f"chain {number}: {flops} flops and inverting {match.group(3)} disagree")
                chains[number] = (flops, match.group(3) == "True")
                continue
            fail(f"cannot parse chain report line: {line}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


if args.db:
    netlists.fresh(args.netlist, args.db, os.path.join(args.work, "write_netlist.log"), label)
if args.lane_db:
    netlists.fresh(args.lane_netlist, args.lane_db, os.path.join(args.work, "write_lane_netlist.log"), label)
if not os.path.exists(args.netlist):
    fail(f"no netlist {args.netlist}")
expected = read_chains(args.chains)
ports = netlists.ports(args.netlist, args.level)
widths = {name: width for name, _, width in ports}
width = widths.get("scan_in")
if width is None or widths.get("scan_out") != width:
    fail("scan_in and scan_out missing or of unequal width")

# lane chains through the top, each as long as its chain in the lane
sources = [args.netlist]
own_chains = width
if args.lane_chains:
    lane_expected = read_chains(args.lane_chains)
    first, per_lane = map(int, args.lane_bits.split(","))
    own_chains = first
    lanes = (width - first) // per_lane
    for lane in range(lanes):
        for chain in range(per_lane):
            expected[first + lane * per_lane + chain] = lane_expected[chain]
    if not args.lane_netlist or not os.path.exists(args.lane_netlist):
        fail(f"no lane netlist {args.lane_netlist}")
    lane_ports = netlists.ports(args.lane_netlist, "hte_lane")
    stand_in = os.path.join(args.work, "hte_lane_chains.v")
    with open(stand_in, "w") as stream:
        stream.write("`timescale 1ns/10ps\nmodule hte_lane (\n")
        stream.write(",\n".join(f"  {direction} [{size - 1}:0] {name}" for name, direction, size in lane_ports))
        stream.write("\n);\n")
        for chain in range(per_lane):
            flops, inverting = lane_expected[chain]
            stream.write(f"  reg [{flops - 1}:0] chain{chain};\n")
            stream.write(f"  always @(posedge clk) chain{chain} <= scan_en ? "
                         f"{{chain{chain}[{max(flops - 2, 0)}:0], scan_in[{chain}]}} : chain{chain};\n")
            stream.write(f"  assign #0.01 scan_out[{chain}] = {'~' if inverting else ''}chain{chain}[{flops - 1}];\n")
        stream.write("endmodule\n")
    sources.append(stand_in if args.lane_model == "chains" else args.lane_netlist)

missing = sorted(set(range(width)) - set(expected))
if missing:
    fail(f"no expected chain for scan bits {missing}")

# every scan flop of the level on one of its own chains
with open(args.netlist) as stream:
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", stream.read(), re.M))
own = sum(expected[chain][0] for chain in range(own_chains))
if scan_flops != own:
    fail(f"{scan_flops} scan flops in the netlist, {own} on the level's own chains in {args.chains}")
longest = max(flops for flops, _ in expected.values())
cycles = longest + HEAD + width + 16

# wrapper with both clocks on one pin and every other input idle
wrapper = os.path.join(args.work, "scan_dut.v")
with open(wrapper, "w") as stream:
    stream.write(f"module scan_dut (input clk, input scan_en, input [{width - 1}:0] scan_in, "
                 f"output [{width - 1}:0] scan_out);\n  {args.level} u_level (\n")
    connections = []
    for name, direction, size in ports:
        if name in ("clk", "reg_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({'clk' if name == 'reg_clk' else name})")
        elif name.endswith("rst_n"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({size}'d0)")
        else:
            connections.append(f"    .{name}()")
    stream.write(",\n".join(connections) + "\n  );\nendmodule\n")


# alternating bits, the chain's number, then a one at a place of its own
def pattern(chain, cycle):
    if cycle < 32:
        return 1 - cycle % 2
    if cycle < 40:
        return (chain >> (cycle - 32)) & 1
    return 1 if cycle == HEAD + chain else 0


patterns = os.path.join(args.work, "patterns.mem")
with open(patterns, "w") as stream:
    for cycle in range(cycles):
        stream.write("".join(str(pattern(chain, cycle)) for chain in reversed(range(width))) + "\n")

models = os.path.join(args.work, KIT_MODELS)
subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), models],
               check=True, stdout=subprocess.DEVNULL)
image = os.path.join(args.work, "scan.vvp")
compile_log = os.path.join(args.work, "iverilog.log")
command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "scan_shift_tb",
           f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
           args.bench, wrapper, args.memory_model, models] + sources
with open(compile_log, "w") as stream:
    if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"iverilog stopped, see {compile_log}")
trace = os.path.join(args.work, "trace.txt")
run_log = os.path.join(args.work, "vvp.log")
with open(run_log, "w") as stream:
    subprocess.run(["vvp", "-n", image, f"+patterns={patterns}", f"+trace={trace}"],
                   stdout=stream, stderr=subprocess.STDOUT)
with open(run_log) as stream:
    if "SCAN DONE" not in stream.read():
        fail(f"simulation did not finish, see {run_log}")

with open(trace) as stream:
    lines = [line.strip() for line in stream if line.strip()]
if len(lines) != cycles or any(len(line) != width for line in lines):
    fail(f"trace {trace} has {len(lines)} lines, expected {cycles} of {width} bits")


def measure(chain):
    """Length and inversion under which the whole pattern comes out."""
    column = [line[width - 1 - chain] for line in lines]
    for length in range(1, cycles - HEAD - width):
        for inverting in (False, True):
            if all(column[cycle] == str(pattern(chain, cycle - length) ^ inverting)
                   for cycle in range(length, cycles)):
                return length, inverting
    return None


wrong = []
lengths = []
for chain in range(width):
    flops, inverting = expected[chain]
    found = measure(chain)
    if found != (flops, inverting):
        seen = "no shift" if found is None else f"length {found[0]} inverting {found[1]}"
        wrong.append(f"chain {chain} expected length {flops} inverting {inverting}, seen {seen}")
    lengths.append(flops)
print(f"{label}: {width} chains, lengths {min(lengths)} to {max(lengths)}, {scan_flops} own scan flops, "
      f"{cycles} cycles shifted, {len(wrong)} chains wrong")
for line in wrong:
    print(f"{label}: {line}")
print(f"{label}: {'FAIL' if wrong else 'PASS'}")
sys.exit(1 if wrong else 0)
