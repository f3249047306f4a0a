import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import netlist as netlists

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="hte")
parser.add_argument("--top-db", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-db", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
parser.add_argument("--libs-ss", required=True)
parser.add_argument("--libs-ff", required=True)
parser.add_argument("--lane-lib-ss", required=True, help="the lane's view at SS, for the reference register")
parser.add_argument("--lane-lib-ff", required=True, help="the lane's view at FF, for the reference register")
parser.add_argument("--spef", action="append", default=[], help="LEVEL:CORNER=FILE, used when present")
parser.add_argument("--require-spef", action="store_true", help="fail when a --spef file is missing")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()

label = "flat timing"
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL")
    sys.exit(1)


netlists.fresh(args.lane_netlist, args.lane_db, os.path.join(args.work, "write_lane_netlist.log"), label)
netlists.fresh(args.top_netlist, args.top_db, os.path.join(args.work, "write_top_netlist.log"), label)
with open(args.top_netlist) as stream:
    lanes = re.findall(r"^\s*hte_lane\s+(\S+)\s*\(", stream.read(), re.M)
if not lanes:
    fail(f"no hte_lane instance in {args.top_netlist}")

spefs = {}
for entry in args.spef:
    key, _, path = entry.partition("=")
    if os.path.exists(path):
        spefs[key] = path
    elif args.require_spef:
        fail(f"no parasitics {path} for {key}")
modes = dict(entry.split("=", 1) for entry in args.mode)
for sdc in modes.values():
    if not os.path.exists(sdc):
        fail(f"no constraints {sdc}")
libraries = {"ss": args.libs_ss.split(), "ff": args.libs_ff.split()}
for corner, files in libraries.items():
    if not files or any(not os.path.exists(path) for path in files):
        fail(f"Liberty missing for {corner}")


lane_libraries = {"ss": args.lane_lib_ss, "ff": args.lane_lib_ff}
for corner, path in lane_libraries.items():
    if not os.path.exists(path):
        fail(f"no lane view {path} for {corner}")

AT_MEAN = re.compile(r"\[at_mean_arrival\s+(\S+?)\]")


def reference_sdc(mode, corner):
    """The mode's SDC with each at_mean_arrival replaced by the register that
    the hierarchical timing (the top with the lanes' views) picks; None and a
    reason if it can't be had."""
    log = os.path.join(args.work, f"{mode}_{corner}_reference.log")
    environment = dict(os.environ, FLAT_LIBS=" ".join(libraries[corner]), FLAT_LANE_LIB=lane_libraries[corner],
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP=args.top, FLAT_SDC=modes[mode],
                       FLAT_TOP_SPEF=spefs.get(f"top:{corner}", ""))
    with open(log, "w") as stream:
        subprocess.run(os.environ.get("STA", "sta").split() + ["-no_init", "-exit",
                       os.path.join(os.path.dirname(__file__), "flat_reference.tcl")],
                       env=environment, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        text = stream.read()
    if not re.search(r"^REFERENCE done$", text, re.M) or re.search(r"^(Error|\[ERROR)", text, re.M):
        return None, f"the reference session stopped, see {log}"
    picks = dict(re.findall(r"^REFERENCE (\S+) (\S+)$", text, re.M))
    with open(modes[mode]) as stream:
        sdc = stream.read()
    wanted = AT_MEAN.findall(sdc)
    if not wanted:
        return None, f"{modes[mode]} has no at_mean_arrival"
    missing = [clock for clock in wanted if clock not in picks]
    if missing:
        return None, f"no reference register for {', '.join(missing)} in {log}"
    # get_pins reads brackets as a pattern; the name is given whole, escaped
    def pick(match):
        pin = picks[match.group(1)].replace("[", "\\[").replace("]", "\\]")
        return f"[list -clock {match.group(1)} -reference_pin [get_pins {{{pin}}}]]"
    path = os.path.join(args.work, f"{mode}_{corner}.sdc")
    with open(path, "w") as stream:
        stream.write(f"# written by scripts/flat_timing.py from {modes[mode]}: at_mean_arrival replaced by the\n"
                     f"# hierarchical timing's reference registers ({log})\n")
        stream.write(AT_MEAN.sub(pick, sdc))
    return path, "; ".join(f"{clock} from {pin}" for clock, pin in sorted(picks.items()))


def session(mode, corner):
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    if spefs:
        sdc, reference = reference_sdc(mode, corner)
        if sdc is None:
            return mode, corner, None, reference
    else:
        sdc, reference = modes[mode], "ideal clocks"
    environment = dict(os.environ, FLAT_LIBS=" ".join(libraries[corner]),
                       FLAT_NETLISTS=f"{args.lane_netlist} {args.top_netlist}", FLAT_TOP=args.top,
                       FLAT_SDC=sdc, FLAT_LANES=" ".join(lanes),
                       FLAT_TOP_SPEF=spefs.get(f"top:{corner}", ""),
                       FLAT_LANE_SPEF=spefs.get(f"lane:{corner}", ""))
    with open(log, "w") as stream:
        subprocess.run(os.environ.get("STA", "sta").split() + ["-no_init", "-exit",
                       os.path.join(os.path.dirname(__file__), "flat_timing.tcl")],
                       env=environment, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        text = stream.read()
    figures = {}
    for key, pattern in (("setup", r"^worst slack max (\S+)$"), ("tns", r"^tns max (\S+)$"),
                         ("hold", r"^worst slack min (\S+)$"), ("spef", r"^FLAT spef (\S+)$")):
        match = re.search(pattern, text, re.M)
        if match is None:
            return mode, corner, None, f"sta stopped or printed no slack, see {log}"
        figures[key] = match.group(1)
    figures["reference"] = reference
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        return mode, corner, None, f"sta printed an error, see {log}"
    return mode, corner, figures, log


jobs = [(mode, corner) for mode in modes for corner in ("ss", "ff")]
with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(lambda job: session(*job), jobs))

missed = []
setups = []
holds = []
for mode, corner, figures, log in results:
    if figures is None:
        fail(f"{mode} {corner}: {log}")
    print(f"{label}: {mode:5} {corner}  port budgets counted as the sign-off counts them: {figures['reference']}")
    setup, tns, hold = (float(figures[key]) for key in ("setup", "tns", "hold"))
    print(f"{label}: {mode:5} {corner}  setup WNS {setup:8.1f} ps  TNS {tns:10.1f} ps  hold {hold:7.1f} ps  "
          f"parasitics {figures['spef']}")
    holds.append((hold, f"{mode} {corner}"))
    if corner == "ss":
        setups.append((setup, mode))
    if corner == "ss" and setup < 0:
        missed.append(f"{mode} ss setup")
    if hold < 0:
        missed.append(f"{mode} {corner} hold")
if not spefs:
    print(f"{label}: no SPEF present, so wires are not counted and clocks are ideal")
print(f"{label}: {len(lanes)} lane copies linked, worst setup at ss {min(setups)[0]:.1f} ps ({min(setups)[1]}), "
      f"worst hold {min(holds)[0]:.1f} ps ({min(holds)[1]}), "
      f"{'misses: ' + ', '.join(missed) if missed else 'no miss'}")
print(f"{label}: {'FAIL' if missed else 'PASS'}")
sys.exit(1 if missed else 0)
