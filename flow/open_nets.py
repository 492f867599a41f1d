import argparse
import re
import sys
from pathlib import Path

import odb

# OPEN NETS
# The extraction binds each pin to the route by a vertex inside the pin. A
# spare tie net whose wire only touched one of its pins was left out of the
# SPEF, while LVS found it connected, so sign-off's parasitics check failed
# on it. Nets that the SPEF leaves out, or holds with fewer pins than the
# database, are listed for routing again.
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Each net's pins and resistors, from the name map and the D_NET sections.
names = {}
nets = {}
current = None
section = None
for line in Path(arguments.spef).read_text().splitlines():
    fields = line.split()
    if line.startswith("*D_NET"):
        current = fields[1]
        nets[current] = {"pins": [], "resistors": [], "driver": None}
    elif line.startswith("*END"):
        current = None
    elif current and line.startswith("*"):
        section = fields[0]
        if section in ("*I", "*P"):
            nets[current]["pins"].append(fields[1])
            if fields[2] == "O" or (section == "*P" and fields[2] == "I"):
                nets[current]["driver"] = fields[1]
    elif current and section == "*RES" and len(fields) >= 3:
        nets[current]["resistors"].append((fields[1], fields[2]))
    elif current is None:
        found = re.match(r"^(\*\d+) (\S+)$", line)
        if found:
            names[found.group(2).replace("\\", "")] = found.group(1)
if not names or not nets:
    sys.exit(f"FAIL: no name map or no nets in {arguments.spef}")


def detached(net):
    """Pins that the resistors do not join to the driver's part."""
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["resistors"]:
        parent[root(first)] = root(second)
    driver = root(net["driver"]) if net["driver"] else None
    return [pin for pin in net["pins"] if root(pin) != driver]


database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
block = database.getChip().getBlock()
open_nets = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET"):
        continue
    terms = [term for term in net.getITerms()] + [term for term in net.getBTerms()]
    if len(terms) < 2:
        continue
    name = net.getName().replace("\\", "")
    key = names.get(name)
    if key is None or key not in nets:
        open_nets.append((net.getName(), "not in the SPEF"))
    elif len(nets[key]["pins"]) < len(terms):
        open_nets.append((net.getName(), f"{len(nets[key]['pins'])} of {len(terms)} pins in the SPEF"))
    elif detached(nets[key]):
        numbers = {number: name for name, number in names.items()}
        pins = [numbers.get(pin.split(":")[0], pin.split(":")[0]) + "/" + pin.split(":")[-1] for pin in detached(nets[key])]
        open_nets.append((net.getName(), f"{len(pins)} pins apart from the driver: {' '.join(pins)}", pins))
        continue
    else:
        continue
    open_nets[-1] = (*open_nets[-1], [])
Path(arguments.output).write_text("".join(f"{name} {' '.join(pins)}\n" for name, _, pins in open_nets))
for name, reason, _ in open_nets:
    print(f"open net {name}: {reason}")
print(f"nets that the extraction reads as open: {len(open_nets)}")
