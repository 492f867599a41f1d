import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# TIMING CORRELATION
# The worst setup and hold path of each mode at the slow and fast corners, as
# the sign-off run names them, timed again by the flow on the final
# layout with sign-off's capacitance scaling, with both slacks side by side.
CORNERS = {"slow_1p08V_125C": "slow", "fast_1p32V_m40C": "fast"}

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--openroad", required=True)
arguments = parser.parse_args()

report = json.loads(Path(arguments.report).read_text())
items = report["checks"]["slack"]["items"]
wanted = {}
for item in items:
    match = re.fullmatch(r"(setup|hold)/(func|shift)/(\w+)", item["name"])
    if not match or match.group(3) not in CORNERS:
        continue
    found = re.match(r"(-?[\d.]+) ns .*, (\S+) to (\S+)$", item["text"])
    if not found:
        sys.exit(f"cannot read the sign-off item {item['name']}: {item['text']}")
    kind, mode, corner = match.groups()
    wanted.setdefault((mode, CORNERS[corner]), []).append((kind, found.group(3), float(found.group(1))))
if not wanted:
    sys.exit("no setup or hold item in the sign-off report")

Path(arguments.work).mkdir(parents=True, exist_ok=True)
rows = []
for (mode, corner), paths in sorted(wanted.items()):
    # Brackets in an instance name are escaped, those of a bus pin are not.
    def escaped(pin):
        instance, _, terminal = pin.rpartition("/")
        return instance.replace("[", "\\[").replace("]", "\\]") + "/" + terminal

    pins = " ".join(f"{kind} {{{escaped(pin)}}}" for kind, pin, _ in paths)
    environment = dict(os.environ, INPUT=arguments.odb, SPEF=arguments.spef, CORNER=corner, WORK=arguments.work,
                       SDC=f"constraints/daisy_dmas.{mode}.sdc", PINS=pins)
    log = Path(arguments.work) / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(arguments.openroad.split() + ["flow/correlation.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    if status:
        sys.exit(f"the timing session of {mode} {corner} failed, see {log}")
    named = {}
    worst = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "named":
            named[(fields[1], fields[2].replace("\\", ""))] = float(fields[3])
        # Recovery and removal at reset pins are left out of the worst paths
        if len(fields) == 4 and fields[0] == "worst" and not fields[2].endswith("/RESET_B"):
            if fields[1] not in worst or float(fields[3]) < worst[fields[1]][1]:
                worst[fields[1]] = (fields[2].replace("\\", ""), float(fields[3]))
    for kind, pin, signoff_slack in paths:
        if (kind, pin) not in named:
            sys.exit(f"the flow gave no {kind} slack for {pin} in {mode} {corner}")
        flow_slack = named[(kind, pin)]
        flow_pin, flow_worst = worst[kind]
        rows.append((kind, mode, corner, pin, signoff_slack, flow_slack, flow_pin, flow_worst))

table = [f"{'check':<6} {'mode':<5} {'corner':<6} {'sign-off':>9} {'flow':>9} {'diff':>7}  endpoint named by sign-off; flow's own worst"]
for kind, mode, corner, pin, signoff_slack, flow_slack, flow_pin, flow_worst in rows:
    table.append(f"{kind:<6} {mode:<5} {corner:<6} {signoff_slack:>9.4f} {flow_slack:>9.4f} {flow_slack - signoff_slack:>+7.4f}  "
                 f"{pin}; {flow_pin} {flow_worst:.4f}")
worst_gap = max(abs(row[5] - row[4]) for row in rows)
table.append(f"largest difference {worst_gap * 1000:.1f} ps over {len(rows)} paths")
Path(arguments.output).write_text("\n".join(table) + "\n")
print("\n".join(table))
