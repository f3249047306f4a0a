import re
import sys

# instance path and module of every module instance below the top of a hierarchical netlist
netlist, top = sys.argv[1:3]
modules = {}
current = None
header = re.compile(r"^module\s+(\S+)\s*\(")
instance = re.compile(r"^\s+(\S+)\s+(\S+)\s*\($")
with open(netlist) as stream:
    for line in stream:
        match = header.match(line)
        if match:
            current = match.group(1)
            modules[current] = []
            continue
        match = instance.match(line)
        if match and current:
            modules[current].append((match.group(1), match.group(2)))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def module_name(name):
    # a module made for one instance or one parameter set keeps its source's name in front:
    # hte_ingress$hte.port[0].u_ingress, $paramod\hte_sync\WIDTH=...
    name = plain(name)
    if name.startswith("$paramod"):
        name = name.split("\\")[1]
    return name.split("$")[0]


def walk(module, path):
    for kind, name in modules.get(module, []):
        if kind not in modules:
            continue
        child = f"{path}/{plain(name)}" if path else plain(name)
        print(child, module_name(kind))
        walk(kind, child)


if top not in modules:
    sys.exit(f"scopes: no module {top} in {netlist}")
walk(top, "")
