import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/verilog/stdcell"))
args = parser.parse_args()

texts = []
for source in SOURCES:
    found = [name for name in sorted(os.listdir(args.kit))
             if name.startswith(f"asap7sc7p5t_{source}_RVT_") and name.endswith(".v")]
    if len(found) != 1:
        sys.exit(f"cell_models: expected one {source} model in {args.kit}, found {found}")
    with open(os.path.join(args.kit, found[0])) as stream:
        texts.append(stream.read())
with open(os.path.join(args.kit, "empty.v")) as stream:
    texts.append(stream.read())
kit = "\n".join(texts)

# A flop's output gets 10 ps, so that a flop behind a longer zero-delay clock
# path does not take the new value of a flop clocked a delta cycle earlier.
delayed, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", kit)
if count == 0:
    sys.exit("cell_models: no flop output found to delay")

with open(args.output, "w") as stream:
    for flavour in FLAVOURS:
        stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", delayed))
        stream.write("\n")
print(f"cell_models: {args.output}, {count} flop outputs delayed, flavours {' '.join(FLAVOURS)}")
