import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
STATEMENT_END = re.compile(r";\s*$")


def fresh(netlist, database, log, label="netlist"):
    """Write the netlist again unless it was written from this database after its last change."""
    if not os.path.exists(database):
        print(f"{label}: no database {database}")
        print(f"{label}: FAIL")
        sys.exit(1)
    source = f"{os.path.abspath(database)}\n"
    try:
        with open(netlist + ".source") as stream:
            recorded = stream.read()
    except OSError:
        recorded = None
    if recorded == source and os.path.getmtime(netlist) >= os.path.getmtime(database):
        return
    os.makedirs(os.path.dirname(netlist) or ".", exist_ok=True)
    command = os.environ.get("OPENROAD", "openroad").split() + [
        "-no_init", "-no_splash", "-threads", os.environ.get("CHECKS_THREADS", "3"),
        "-exit", os.path.join(os.path.dirname(__file__), "write_netlist.tcl")]
    environment = dict(os.environ, NETLIST_DB=database, NETLIST_OUT=netlist + ".part")
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist + ".part"):
        sys.exit(f"FAIL: write_verilog from {database} stopped, see {log}")
    os.replace(netlist + ".part", netlist)
    with open(netlist + ".source", "w") as stream:
        stream.write(source)


def ports(netlist, module):
    """Name, direction and width of each port of one module."""
    found = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                found.append((name, direction, width))
            elif line.strip() and not line.strip().startswith(("wire", "//")) and found:
                break
    if not found:
        sys.exit(f"FAIL: no ports of module {module} in {netlist}")
    return found


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: netlist.py DATABASE NETLIST")
    fresh(sys.argv[2], sys.argv[1], sys.argv[2] + ".log")
    print(f"netlist: {sys.argv[2]} from {sys.argv[1]}")
