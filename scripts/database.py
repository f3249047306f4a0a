import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
NETLIST_CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(label, message):
    print(f"{label}: {message}")
    finish(label, True)


def block(label, path):
    import odb
    if not os.path.exists(path):
        fail(label, f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(label, f"no block in {path}")
    return db.getChip().getBlock()


def masters(label, path):
    """Master name and whether it is a macro, for every instance."""
    if path.endswith(".v"):
        if not os.path.exists(path):
            fail(label, f"no netlist {path}")
        with open(path) as stream:
            for line in stream:
                match = NETLIST_CELL.match(line)
                if match and match.group(1) not in KEYWORDS:
                    yield match.group(1), not STANDARD.match(match.group(1))
        return
    for inst in block(label, path).getInsts():
        master = inst.getMaster()
        yield master.getName(), master.isBlock()


def placed_cells(label, path):
    """Standard cells as placed by flavour: taps, fill and decap aside, macros aside."""
    count = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for name, is_macro in masters(label, path):
        if is_macro:
            continue
        if PHYSICAL.match(name):
            continue
        match = STANDARD.match(name)
        if match is None:
            fail(label, f"cannot tell the flavour of cell {name} in {path}")
        count[FLAVOURS[match.group(1)]] += 1
    if sum(count.values()) == 0:
        fail(label, f"no standard cells in {path}")
    return count


def finish(label, missed):
    # openroad's Python prints a traceback for sys.exit, so the process leaves by os._exit
    print(f"{label}: {'FAIL' if missed else 'PASS'}", flush=True)
    sys.stdout.flush()
    os._exit(1 if missed else 0)
