import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder with common/, lane/ and top/")
parser.add_argument("--top", default="hte")
parser.add_argument("--icg-model", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))
parser.add_argument("--memory-model", default="tb/models/fakeram_256x64.sv")
parser.add_argument("--bench", default="tests/four_state/four_state_tb.sv")
parser.add_argument("--work", required=True)
args = parser.parse_args()

label = "four-state"
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL")
    sys.exit(1)


sources = []
for folder in ("common", "top", "lane"):
    sources += sorted(glob.glob(os.path.join(args.rtl, folder, "*.sv")))
top_file = os.path.join(args.rtl, "top", f"{args.top}.sv")
if top_file not in sources:
    fail(f"no {top_file}")
for model in (args.icg_model, args.memory_model, args.bench):
    if not os.path.exists(model):
        fail(f"no {model}")

port = re.compile(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*(//.*)?$")
ports = []
lanes = []
with open(top_file) as stream:
    text = stream.read()
header = text.split(");", 1)[0]
for line in header.splitlines():
    match = port.match(line)
    if match:
        direction, msb, lsb, name, _ = match.groups()
        ports.append((name, direction, int(msb) - int(lsb) + 1 if msb else 1))
lanes = re.findall(r"^\s*hte_lane\s+(u_lane\d+)\s*\(", text, re.M)
if not ports:
    fail(f"no ports parsed from {top_file}")

# control outputs of the top, then each lane's handshake outputs
controls = [name for name, direction, _ in ports if direction == "output"
            and re.fullmatch(r"wlan\d+_tready|eth\d+_tvalid|eth\d+_tlast|csr_ack|csr_err", name)]
readies = [name for name in controls if name.endswith("_tready")]
if not readies or not any(name.endswith("_tvalid") for name in controls) or "csr_ack" not in controls:
    fail("control outputs not found among the top's ports")
for lane in lanes:
    controls += [f"u_level.{lane}.{signal}" for signal in ("credit", "ready", "reg_ack")]


def tie(name, width):
    if name in ("clk", "rst_n", "reg_clk", "reg_rst_n"):
        return name
    if re.fullmatch(r"wlan\d+_tvalid|csr_req|scan_en", name):
        return f"{width}'d0"
    if re.fullmatch(r"eth\d+_tready", name):
        return f"{width}'h{(1 << width) - 1:x}"
    return f"{{{width}{{1'bx}}}}"


wrapper = os.path.join(args.work, "four_state_dut.sv")
with open(wrapper, "w") as stream:
    stream.write("module four_state_dut (input clk, input rst_n, input reg_clk, input reg_rst_n,\n"
                 f"  output [{len(controls) - 1}:0] control, output cleared);\n")
    for name, direction, width in ports:
        if direction == "output":
            stream.write(f"  wire [{width - 1}:0] {name};\n")
    connections = [f"    .{name}({name if direction == 'output' else tie(name, width)})"
                   for name, direction, width in ports]
    stream.write(f"  {args.top} u_level (\n" + ",\n".join(connections) + "\n  );\n")
    for index, name in enumerate(controls):
        stream.write(f"  assign control[{index}] = {name};\n")
    stream.write(f"  assign cleared = &{{{', '.join(readies)}}};\nendmodule\n")

image = os.path.join(args.work, "four_state.vvp")
compile_log = os.path.join(args.work, "iverilog.log")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "four_state_tb",
           f"-Pfour_state_tb.CONTROLS={len(controls)}", args.bench, wrapper, args.icg_model,
           args.memory_model] + sources
with open(compile_log, "w") as stream:
    if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"iverilog stopped, see {compile_log}")
run_log = os.path.join(args.work, "vvp.log")
with open(run_log, "w") as stream:
    subprocess.run(["vvp", "-n", image], stdout=stream, stderr=subprocess.STDOUT)

unknown = []
summary = None
with open(run_log) as stream:
    for line in stream:
        match = re.match(r"FOUR-STATE unknown (\d+) value (\S+) at clk cycle (\d+)", line)
        if match:
            unknown.append(f"{controls[int(match.group(1))]}={match.group(2)} at cycle {match.group(3)}")
        match = re.match(r"FOUR-STATE DONE checked (\d+) cycles, cleared at cycle (-?\d+), (\d+) outputs unknown", line)
        if match:
            summary = tuple(map(int, match.groups()))
if summary is None:
    fail(f"simulation did not finish, see {run_log}")
checked, cleared_at, count = summary
print(f"{label}: {len(controls)} control outputs, {checked} clk cycles checked, "
      f"cleared at cycle {cleared_at}, {count} unknown")
if cleared_at < 0:
    print(f"{label}: the input ports never became ready")
for entry in unknown[:8]:
    print(f"{label}: unknown {entry}")
missed = count > 0 or cleared_at < 0
print(f"{label}: {'FAIL' if missed else 'PASS'}")
sys.exit(1 if missed else 0)
