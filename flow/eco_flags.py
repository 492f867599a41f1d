import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--gates", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--reach", type=float, default=250.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
reports = Path(arguments.reports)
reports.mkdir(parents=True, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
FANOUT = 8
GATES = ("lgcp", "slgcp")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [term for term in net.getITerms() if not term.isOutputSignal()]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def is_tie(net):
    term = driver(net)
    return term is not None and term.getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")


def net_named(name):
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
        print(f"new net {name}")
    return net


# A Tcl command that fails stops the stage, which evalTclString alone does not.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set message')}")


def pin_set(net):
    return sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())


BEFORE = {net.getName(): pin_set(net) for net in block.getNets() if not net.isSpecial()}

# GATE LIST
lines = []
avoided = set()
chain_delays = {}
for number, line in enumerate(Path(arguments.gates).read_text().splitlines(), 1):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if fields[0] in ("gate", "flop") and len(fields) >= 4:
        pins = dict(field.split("=", 1) for field in fields[3:])
        lines.append((fields[0], fields[1], fields[2], pins))
    elif fields[0] == "chain_delay" and len(fields) == 3:
        chain_delays[fields[1]] = fields[2]
    elif fields[0] == "avoid" and len(fields) == 2:
        avoided.add(fields[1])
    elif fields[0] == "move" and len(fields) == 3:
        lines.append(("move", fields[1], fields[2], {}))
    else:
        fail(f"{arguments.gates} line {number} not understood: {line}")

# SPARES
# A spare is free while every input is on a tie and no output is connected.
def free(inst):
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        if term.isOutputSignal():
            if net is not None:
                return False
        elif net is None or not is_tie(net):
            return False
    return True


spares = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\w+?)_([a-z0-9]+_\d+)_(\d+)$", inst.getName())
    if match and inst.getMaster().getName() == "sg13g2_" + match.group(2):
        spares.setdefault(match.group(2), []).append(inst)
print("spares: " + ", ".join(f"{kind} {len(cells)}" for kind, cells in sorted(spares.items())))


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        item = odb.dbWirePathShape()
        while walker.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via, tuple(shape.getViaXY())))
            else:
                found.append(("rect", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def pick(kind, anchor):
    candidates = []
    for inst in spares.get(kind, []):
        if not free(inst) or inst.getName() in avoided:
            continue
        candidates.append((distance(centre(inst), anchor), inst.getName(), inst))
    candidates.sort()
    if not candidates:
        fail(f"no free spare {kind}")
    reach, _, inst = candidates[0]
    if reach > arguments.reach:
        fail(f"no free spare {kind} within {arguments.reach:.0f} um of {anchor[0]:.1f} {anchor[1]:.1f} "
             f"(nearest {inst.getName()} at {reach:.1f} um)")
    return inst, reach


def anchor_of(nets):
    points = [centre(term.getInst()) for net in nets for term in net.getITerms()
              if not is_tie(net) and term.getInst().getMaster().getName() not in ("sg13g2_tielo", "sg13g2_tiehi")]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def join(inst, pin, net):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getMaster().getName()} has no pin {pin}")
    old = term.getNet()
    keep = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    if old is not None:
        keep_net = old.isDoNotTouch()
        old.setDoNotTouch(False)
        term.disconnect()
        old.setDoNotTouch(keep_net)
    term.connect(net)
    inst.setDoNotTouch(keep)
    if len(loads(net)) > FANOUT:
        fail(f"{net.getName()} has {len(loads(net))} loads after {inst.getName()}/{pin} joined it")


def farthest(inst, nets):
    here = centre(inst)
    reach = 0.0
    for net in nets:
        others = [distance(here, centre(term.getInst())) for term in net.getITerms() if term.getInst() != inst]
        if others:
            reach = max(reach, min(others))
    return reach


table = []

# CLOCK, RESET, SCAN ENABLE AND CHAIN OF A FLAG
# Each query reads the database as edited so far.
def clock_path(net):
    path = []
    while net is not None and not net.getBTerms():
        term = driver(net)
        if term is None:
            return path, None
        inst = term.getInst()
        path.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        source = inst.findITerm("A") or inst.findITerm("CLK")
        net = source.getNet() if source is not None else None
    return path, (net.getBTerms()[0].getName() if net is not None else None)


def span(net, extra):
    points = [centre(term.getInst()) for term in net.getITerms()] + [extra]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def clock_for(flop):
    here = centre(flop)
    best = None
    for net in block.getNets():
        term = driver(net)
        sinks = loads(net)
        if term is None or not sinks or len(sinks) >= FANOUT:
            continue
        if not term.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            continue
        if any(sink.getMTerm().getName() != "CLK" or "df" not in sink.getInst().getMaster().getName() for sink in sinks):
            continue
        path, port = clock_path(net)
        if port != "s_axil_aclk" or any(gate in step for step in path for gate in GATES):
            continue
        # The tree's rule: a cluster spans less than 150 um on a buf_4 and
        # less than 350 um, the widest tap group, on a buf_8.
        size = span(net, here)
        if size >= (350 if term.getInst().getMaster().getName() == "sg13g2_buf_8" else 150):
            continue
        reach = distance(here, centre(term.getInst()))
        if best is None or reach < best[0]:
            best = (reach, net, path, size)
    if best is not None:
        return best

    # NEW CLUSTER
    # A spare sg13g2_buf_4 beside the flag takes its clock from the nearest
    # ungated branch of the tree with room.
    buffer, _ = pick("buf_4", here)
    place = centre(buffer)
    for net in block.getNets():
        term = driver(net)
        sinks = loads(net)
        if term is None or not sinks or len(sinks) >= FANOUT:
            continue
        # Only a sg13g2_buf_8 net is tapped, so that the load and wire that
        # the new buffer adds move the branch's own registers by a few ps.
        if term.getInst().getMaster().getName() != "sg13g2_buf_8":
            continue
        path, port = clock_path(net)
        if port != "s_axil_aclk" or any(gate in step for step in path for gate in GATES):
            continue
        reach = distance(place, centre(term.getInst()))
        if best is None or reach < best[0]:
            best = (reach, net, path)
    if best is None:
        fail(f"no ungated s_axil_aclk cluster with room, and no branch for a new one, for {flop.getName()}")
    reach, parent, path = best
    cluster = net_named(f"eco_{flop.getName()}_clock")
    join(buffer, "A", parent)
    join(buffer, "X", cluster)
    print(f"new cluster {cluster.getName()}: {buffer.getName()} on {parent.getName()} ({reach:.1f} um away)")
    table.append(("flag_clock", "buf_4", buffer.getName(), f"A={parent.getName()} X={cluster.getName()}",
                  farthest(buffer, [parent])))
    path = [f"{buffer.getName()} (sg13g2_buf_4)"] + path
    return (distance(here, place), cluster, path, span(cluster, here))


def reset_for(flop, domain_flops):
    here = centre(flop)
    best = None
    for inst in block.getInsts():
        if not inst.getName().startswith("reset_buffer_"):
            continue
        net = inst.findITerm("X").getNet()
        sinks = loads(net)
        if not sinks or len(sinks) >= FANOUT:
            continue
        if any(sink.getMTerm().getName() != "RESET_B" or sink.getInst().getName() not in domain_flops for sink in sinks):
            continue
        reach = distance(here, centre(inst))
        if best is None or reach < best[0]:
            best = (reach, net)
    if best is None:
        fail(f"no s_axil_aclk reset leaf with room for {flop.getName()}")
    return best


def enable_for(flop):
    here = centre(flop)
    best = None
    for net in block.getNets():
        sinks = loads(net)
        if not sinks or len(sinks) >= FANOUT or "SCE" not in [sink.getMTerm().getName() for sink in sinks]:
            continue
        term = driver(net)
        if term is None:
            continue
        _, port = clock_path(net)
        if port != "scan_en":
            continue
        reach = distance(here, centre(term.getInst()))
        if best is None or reach < best[0]:
            best = (reach, net)
    if best is None:
        fail(f"no scan_en branch with room for {flop.getName()}")
    return best


# s_axil_aclk registers, from the scan order of chain 7.
chains = [line.split() for line in Path(arguments.order).read_text().splitlines() if line.strip()]
register_chain = [fields for fields in chains if fields[1] == "s_axil_aclk"]
if len(register_chain) != 1:
    fail(f"{len(register_chain)} s_axil_aclk chains in {arguments.order}")
chain_number = register_chain[0][0]
members = [name.strip("{}") for name in register_chain[0][2:]]
domain_flops = set(members)
hop = None
flop_names = {}


def stitch(flop):
    """Puts the flop after the previous flag, or between the two neighbours of chain 7 nearest to it."""
    global hop
    here = centre(flop)
    if hop is None:
        best = None
        for index in range(1, len(members)):
            previous = block.findInst(members[index - 1])
            following = block.findInst(members[index])
            if previous is None or following is None:
                fail(f"chain {chain_number}: no {members[index - 1]} or {members[index]}")
            if len(loads(following.findITerm("SCD").getNet())) >= FANOUT:
                continue
            reach = distance(here, centre(previous)) + distance(here, centre(following))
            if best is None or reach < best[0]:
                best = (reach, previous, following)
        _, previous, following = best
    else:
        previous, following = hop
    # The chain may pass hold delay cells between two flops; the flag takes
    # the net at the next flop's SCD, after them.
    previous_q = following.findITerm("SCD").getNet()
    source = driver(previous_q)
    while source is not None and source.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        source = driver(source.getInst().findITerm("A").getNet())
    if source is None or source.getInst() != previous or source.getMTerm().getName() != "Q":
        fail(f"{following.getName()}/SCD does not come from {previous.getName()}/Q")
    join(flop, "SCD", previous_q)
    link = flop.findITerm("Q").getNet()
    if flop_names.get(flop.getName()) in chain_delays:
        # A flag clocked ahead of the next flop of the chain holds its SCD
        # through a spare delay cell.
        kind = chain_delays[flop_names[flop.getName()]]
        cell, reach = pick(kind, centre(following))
        delayed = net_named(f"eco_{flop.getName()}_scan")
        join(cell, "A", link)
        join(cell, "X", delayed)
        table.append((f"{flop_names[flop.getName()]}_scan", kind, cell.getName(),
                      f"A={link.getName()} X={delayed.getName()}", farthest(cell, [link, delayed])))
        print(f"chain {chain_number}: {cell.getName()} between {flop.getName()} and {following.getName()}/SCD")
        link = delayed
    join(following, "SCD", link)
    hop = (flop, following)
    return previous, following


start = time.time()
design.evalTclString(f"set_thread_count {arguments.threads}")
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
tcl("global_route -start_incremental")
for kind, name, master, pins in [line for line in lines if line[0] != "move"] + [line for line in lines if line[0] == "move"]:
    if kind == "move":
        inst_name, pin = name.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            fail(f"no base cell {inst_name}")
        net = net_named(master)
        old = inst.findITerm(pin).getNet()
        join(inst, pin, net)
        print(f"move {inst_name}/{pin}: {old.getName()} -> {net.getName()}")
        table.append((name, "moved_pin", inst_name, f"{old.getName()} -> {net.getName()}", 0.0))
        continue
    for pin, net_name in pins.items():
        if block.findNet(net_name) is None and not net_name.startswith(("eco_", "u_regs.write_error", "u_regs.read_error")):
            fail(f"{name}: no base net {net_name}")
    nets = [net_named(net_name) for net_name in pins.values()]
    anchor = anchor_of(nets)
    if anchor is None:
        fail(f"{name}: no placed pin on its nets yet")
    inst, reach = pick(master, anchor)
    for pin, net_name in pins.items():
        join(inst, pin, block.findNet(net_name))
    joined = [f"{pin}={net_name}" for pin, net_name in pins.items()]
    if kind == "flop":
        clock_reach, clock_net, path, size = clock_for(inst)
        join(inst, "CLK", clock_net)
        print(f"clock of {name} ({inst.getName()}): {clock_net.getName()}, {len(loads(clock_net))} loads, "
              f"driver {clock_reach:.1f} um away, span {size:.1f} um")
        print(f"clock path of {name}: {' <- '.join(path)} <- s_axil_aclk")
        reset_reach, reset_net = reset_for(inst, domain_flops)
        join(inst, "RESET_B", reset_net)
        print(f"reset of {name}: {reset_net.getName()}, {len(loads(reset_net))} loads, driver {reset_reach:.1f} um away")
        enable_reach, enable_net = enable_for(inst)
        join(inst, "SCE", enable_net)
        print(f"scan enable of {name}: {enable_net.getName()}, {len(loads(enable_net))} loads, driver {enable_reach:.1f} um away")
        flop_names[inst.getName()] = name
        previous, following = stitch(inst)
        print(f"chain {chain_number}: {name} between {previous.getName()} and {following.getName()}")
        domain_flops.add(inst.getName())
        joined += [f"CLK={clock_net.getName()}", f"RESET_B={reset_net.getName()}", f"SCE={enable_net.getName()}",
                   f"SCD={previous.findITerm('Q').getNet().getName()}"]
    table.append((name, master, inst.getName(), " ".join(joined), farthest(inst, nets)))
    print(f"{name}: {master} {inst.getName()} at {reach:.1f} um from its pins' centre")

# SCAN CHAINS
# The base's chain table with the flags in chain 7.
stitched = [element for element, function, cell, joined, reach in table if function == "sdfrbpq_1"]
rows = Path(arguments.chains).read_text().splitlines()
with open(reports / "scan_chains.txt", "w") as stream:
    stream.write(rows[0] + "\n")
    for row in rows[1:]:
        fields = row.split()
        if fields and fields[0] == chain_number:
            row = row.replace(f" {fields[2]} ", f" {int(fields[2]) + len(stitched)} ", 1)
        stream.write(row + "\n")

# NETS TO ROUTE
changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if BEFORE.get(net.getName()) != pin_set(net):
        changed.append(net)
names = sorted(net.getName() for net in changed)
print(f"nets changed: {len(changed)} ({', '.join(names)})")


# ROUTING
# Only the changed nets lose their wires. The router keeps every other wire
# where it can; the wires that it moved are listed. Holding them as special
# nets, as a scratch session from the DEF can, left the router unable to
# reach some spare outputs under another net's Metal2 through three rounds.
def signature(net):
    digest = hashlib.sha256()
    for kind, what, where in shapes(net):
        digest.update(f"{kind} {what.getName()} {where}".encode())
    return digest.hexdigest()


others = {net.getName(): signature(net) for net in block.getNets() if not net.isSpecial() and net not in changed}
# A base net that only gains pins keeps its wire, and the router adds the
# branches to the new pins, so that the rest of it stays where it was.
kept_wires = []
for net in changed:
    before = set(BEFORE.get(net.getName(), []))
    if before and before <= set(pin_set(net)) and net.getWire() is not None:
        kept_wires.append(net.getName())
    elif net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"base nets that keep their wire and gain a branch: {len(kept_wires)} ({', '.join(kept_wires)})")
tcl(f"global_route -end_incremental -congestion_report_file {reports}/eco_congestion.rpt")
tcl(f"detailed_route -output_drc {reports}/eco_route_drc.rpt -verbose 1")
report = Path(reports / "eco_route_drc.rpt").read_text()
if report.count("violation type:"):
    fail(f"{report.count('violation type:')} routing violations, see {reports}/eco_route_drc.rpt")
moved = sorted(name for name, digest in others.items() if signature(block.findNet(name)) != digest)
print(f"nets with new wires: {len(changed)}; other nets whose wires the router moved: {len(moved)} ({', '.join(moved)})")
elapsed = time.time() - start
print(f"routing time: {elapsed:.0f} s")

# ANTENNAS
# A metal-only change adds no diode, so a violation on a rerouted net stops
# the stage; the groups' spare diodes are there for it.
tcl(f"check_antennas -report_file {reports}/eco_antennas.rpt")
text = Path(reports / "eco_antennas.rpt").read_text() if (reports / "eco_antennas.rpt").exists() else ""
violating = sorted(set(re.findall(r"^Net: (\S+)$", text, re.M)))
own = [name for name in violating if name in names]
print(f"antenna violations: {len(violating)}, on rerouted nets: {len(own)} ({', '.join(violating)})")
if own:
    fail(f"antenna violations on rerouted nets {', '.join(own)}")

# CHANGE TABLE
with open(reports / "eco_change_table.txt", "w") as stream:
    stream.write("# Written by flow/eco_flags.py from the gate list and the base's final database.\n")
    stream.write(f"{'element':<16} {'function':<12} {'spare or cell':<28} {'farthest pin um':>15}  nets joined\n")
    for element, function, cell, joined, reach in table:
        stream.write(f"{element:<16} {function:<12} {cell:<28} {reach:15.1f}  {joined}\n")
with open(reports / "eco_rerouted.txt", "w") as stream:
    stream.write("# Written by flow/eco_flags.py: the nets routed again and their lengths.\n")
    for name in names + moved:
        net = block.findNet(name)
        wire = net.getWire()
        stream.write(f"{name} {(wire.getLength() if wire is not None else 0) / dbu:.1f}{' moved by the router' if name in moved else ''}\n")
print(f"nets rerouted: {len(names) + len(moved)}")
design.writeDb(arguments.output)
