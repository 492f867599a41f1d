import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?dfrbp")
GATE = re.compile(r"^sg13g2_slgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


# NETLIST
# The synthesized netlist is Yosys's flat Verilog: one cell per statement,
# named connections, no assign statements.
def name_of(text):
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return text


def read_netlist(path):
    source = Path(path).read_text()
    body = source[source.index(");", source.index("module ")) + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name_of(name)] = (direction, width)
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, pins in pattern.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if net.strip():
                connections[pin] = name_of(net)
        cells[name_of(instance)] = (master, connections)
    return ports, cells


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_IHPSG13") and "DOUT" in pin)


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


# CONES
# A cone runs back from a register's D pin, or a clock gate's GATE pin,
# through logic to register outputs, macro outputs, input ports and ties.
def cone(start_nets, drivers, cells, bits):
    inside = set()
    leaves = {}
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
            continue
        if net not in drivers:
            if bits.get(net) == "input":
                leaves[net] = ("port", net)
                continue
            raise SystemExit(f"net {net} has no driver and is not an input port")
        instance, pin = drivers[net]
        master = cells[instance][0]
        if FLOP.match(master):
            leaves[net] = ("register", instance)
        elif master.startswith("RM_IHPSG13"):
            leaves[net] = ("macro", f"{instance}/{pin}")
        elif TIE.match(master):
            leaves[net] = ("constant", "1'b1" if "hi" in master else "1'b0")
        elif GATE.match(master):
            raise SystemExit(f"clock gate output {net} reaches a data cone")
        else:
            inside.add(instance)
            for input_pin, input_net in cells[instance][1].items():
                if not is_output(master, input_pin):
                    stack.append(input_net)
    return inside, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--changed", required=True, help="file of the base registers whose next state the patch changes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    changed = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]
    base_ports, base_cells = read_netlist(arguments.base_synth)
    ports, cells = read_netlist(arguments.synth)
    bits = port_bits(ports)
    drivers = {}
    for instance, (master, connections) in cells.items():
        for pin, net in connections.items():
            if is_output(master, pin):
                drivers[net] = (instance, pin)
    loads = Counter()
    for instance, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not is_output(master, pin):
                loads[net] += 1

    # REGISTERS
    # New registers are those of the new netlist that the base lacks. The
    # changed ones are listed in eco/changed_registers.txt from the patch, and the
    # equivalence check of sign-off proves the rest unchanged.
    # Synthesis leaves a few registers unnamed, numbered in the order of
    # their creation. They pair up in that order, each pair with the same
    # reset and the same kind of clock, and take the base's names.
    def unnamed(netlist):
        found = [name for name, (master, _) in netlist.items() if FLOP.match(master) and re.fullmatch(r"_\d+_", name)]
        return sorted(found, key=lambda name: int(name.strip("_")))

    def signature(netlist, name, netlist_drivers):
        connections = netlist[name][1]
        clock = connections["CLK"]
        gated = clock in netlist_drivers and GATE.match(netlist[netlist_drivers[clock][0]][0]) is not None
        return connections.get("RESET_B"), gated

    base_drivers = {}
    for instance, (master, connections) in base_cells.items():
        for pin, net in connections.items():
            if is_output(master, pin):
                base_drivers[net] = (instance, pin)
    base_unnamed = unnamed(base_cells)
    new_unnamed = unnamed(cells)
    if len(base_unnamed) != len(new_unnamed):
        raise SystemExit(f"unnamed registers: {len(base_unnamed)} in the base, {len(new_unnamed)} in the new netlist")
    renamed = {}
    for base_name, new_name in zip(base_unnamed, new_unnamed):
        if signature(base_cells, base_name, base_drivers) != signature(cells, new_name, drivers):
            raise SystemExit(f"unnamed registers {base_name} and {new_name} differ in reset or clock")
        renamed[new_name] = base_name
    for new_name, base_name in renamed.items():
        cells[base_name] = cells.pop(new_name)
    for net, (instance, pin) in list(drivers.items()):
        if instance in renamed:
            drivers[net] = (renamed[instance], pin)

    base_flops = {name for name, (master, _) in base_cells.items() if FLOP.match(master)}
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    new_flops = sorted(flops - base_flops)
    removed_flops = sorted(base_flops - flops)
    if removed_flops:
        raise SystemExit(f"registers of the base missing from the new netlist: {removed_flops}")
    for name in changed:
        if name not in flops:
            raise SystemExit(f"changed register {name} is not in the new netlist")
    targets = new_flops + sorted(changed)

    # CLOCK GATES OF NEW REGISTERS
    # A new register below a clock gate that drives no base register brings
    # the gate along, with its enable cone.
    def gate_of(flop):
        net = cells[flop][1]["CLK"]
        if net in drivers and GATE.match(cells[drivers[net][0]][0]):
            return drivers[net][0]
        return None

    gated = {}
    for instance, (master, connections) in cells.items():
        if FLOP.match(master) and gate_of(instance):
            gated.setdefault(gate_of(instance), []).append(instance)
    new_gates = sorted(gate for gate, members in gated.items() if all(member in new_flops for member in members))

    start_nets = [cells[flop][1]["D"] for flop in targets]
    start_nets += [cells[gate][1]["GATE"] for gate in new_gates]
    inside, leaves = cone(start_nets, drivers, cells, bits)

    # PATCH DESCRIPTION
    # Nets inside the patch keep their synthesis names with a prefix, and
    # leaves are named by what drives them, for the database to resolve.
    def reference(net):
        if net in leaves:
            kind, what = leaves[net]
            if kind == "register" and what in new_flops:
                return {"new_register": what}
            return {kind: what}
        return {"net": net}

    patch_cells = []
    for instance in sorted(inside):
        master, connections = cells[instance]
        patch_cells.append({
            "name": instance,
            "master": master,
            "pins": {pin: (reference(net) if not is_output(master, pin) else {"net": net})
                     for pin, net in sorted(connections.items())},
        })

    # A clock is found in the base by the registers that share it there.
    clocked = {}
    for instance, (master, connections) in cells.items():
        if FLOP.match(master) and instance in base_cells and FLOP.match(base_cells[instance][0]):
            clocked.setdefault(connections["CLK"], []).append(instance)

    def clock_of(flop):
        net = cells[flop][1]["CLK"]
        gate = gate_of(flop)
        if gate in new_gates:
            return {"new_gate": gate}
        siblings = sorted(clocked.get(net, []))
        if not siblings:
            raise SystemExit(f"no base register shares the clock {net} of {flop}")
        return {"siblings": siblings}

    registers = []
    for flop in targets:
        connections = cells[flop][1]
        entry = {"name": flop, "new": flop in new_flops, "D": reference(connections["D"])}
        if flop in new_flops:
            entry["clock"] = clock_of(flop)
            # A register without a reset has its reset pin on a tie.
            reset = connections.get("RESET_B", "1'b1")
            tied = reset == "1'b1" or (reset in drivers and TIE.match(cells[drivers[reset][0]][0]))
            entry["reset"] = {"constant": "1'b1"} if tied else reference(reset)
            entry["Q_loads"] = loads[connections["Q"]]
            entry["Q"] = connections["Q"]
        registers.append(entry)

    gates = []
    for gate in new_gates:
        connections = cells[gate][1]
        if not clocked.get(connections["CLK"]):
            raise SystemExit(f"no base register shares the clock {connections['CLK']} of {gate}")
        gates.append({
            "name": gate,
            "master": cells[gate][0],
            "clock": {"siblings": sorted(clocked[connections["CLK"]])},
            "GATE": reference(connections["GATE"]),
            "registers": sorted(gated[gate]),
        })

    # New register outputs that drive a port, such as read data bit 16
    port_drivers = []
    for flop in new_flops:
        q = cells[flop][1]["Q"]
        if bits.get(q) == "output":
            port_drivers.append({"port": q, "register": flop})

    patch = {"cells": patch_cells, "registers": registers, "gates": gates, "port_drivers": port_drivers}
    Path(arguments.output).write_text(json.dumps(patch, indent=1) + "\n")

    # REPORT
    masters = Counter(cells[instance][0] for instance in inside)
    leaf_kinds = Counter(kind for kind, _ in leaves.values())
    base_count = len(base_cells)
    lines = [
        f"base netlist {base_count} cells, new netlist {len(cells)} cells, difference {len(cells) - base_count:+d}",
        f"new registers {len(new_flops)}: {' '.join(new_flops)}",
        f"changed registers {len(changed)}: {' '.join(sorted(changed))}",
        f"new clock gates {len(new_gates)}: " + " ".join(f"{gate} ({len(gated[gate])} registers)" for gate in new_gates),
        f"cone cells {len(inside)}: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
        f"cone leaves {len(leaves)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(leaf_kinds.items())),
        f"ports driven by new registers: {' '.join(entry['port'] for entry in port_drivers) or 'none'}",
        f"patch cells {len(inside) + len(new_flops) + len(new_gates)} (cone cells, new registers and clock gates)",
    ]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
