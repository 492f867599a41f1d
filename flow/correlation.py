import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# TIMING CORRELATION
# Sign-off's eight worst setup paths of each mode at the slow corner and its
# eight worst hold paths at the fast corner, read from its reports, timed
# again in the repair stages' own session on the final layout.
CORNERS = {"slow": ("slow_1p08V_125C", "setup"), "fast": ("fast_1p32V_m40C", "hold")}
MODES = ("func", "shift")
ROWS = 8
LIMIT = 0.050

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of the sign-off run that holds timing/MODE/CORNER")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True, help="SDC path with {mode} in place of the mode")
parser.add_argument("--work", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--openroad", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Each path of a report: its check, startpoint, endpoint pin and slack.
PIN_LINE = re.compile(r"\s[\^v]\s(\S+)\s\(([^)]*)\)\s*$")


def read_paths(report):
    if not report.is_file():
        fail(f"no {report}")
    paths = []
    blocks = re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M)[1:]
    for block in blocks:
        start = re.match(r"Startpoint: (\S+)(.*)\n(\s+\(.*\))?", block)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        body = block.split("data arrival time")[0]
        ends = [match for match in map(PIN_LINE.search, body.splitlines()) if match]
        if not start or not slack or not ends:
            fail(f"{report}: cannot read the path from {start.group(1) if start else 'an unnamed startpoint'}")
        description = start.group(2) + (start.group(3) or "")
        if "/" in start.group(1):
            start_kind = "pin"
        elif "input port" in description or "clock source" in description:
            start_kind = "port"
        else:
            start_kind = "cell"
        end_kind = "port" if ends[-1].group(2) == "out" else "pin"
        paths.append((float(slack.group(1)), start_kind, start.group(1), end_kind, ends[-1].group(1)))
    if len(paths) < ROWS:
        fail(f"{report}: {len(paths)} paths, fewer than {ROWS}")
    return sorted(paths)[:ROWS]


# SIGN-OFF PATHS
wanted = {}
for mode in MODES:
    for corner, (folder, check) in CORNERS.items():
        wanted[(mode, corner)] = read_paths(Path(arguments.signoff) / "timing" / mode / folder / f"{check}.rpt")

# FLOW SESSIONS
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
rows = []
own = []
for (mode, corner), paths in wanted.items():
    check = CORNERS[corner][1]
    requests = work / f"{mode}_{corner}.paths"
    requests.write_text("".join(f"{start_kind}\t{start}\t{end_kind}\t{end}\n" for _, start_kind, start, end_kind, end in paths))
    environment = dict(os.environ, INPUT=arguments.odb, SPEF=arguments.spef, CORNER=corner, WORK=str(work),
                       SDC=arguments.sdc.format(mode=mode), PATHS=str(requests), CHECK=check)
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(arguments.openroad.split() + ["flow/correlation.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"the timing session of {mode} {corner} failed, see {log}")
    named = []
    worst = []
    for line in log.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "named" and len(fields) == 4:
            named.append(float(fields[3]))
        if fields[0] == "worst" and len(fields) == 3:
            worst.append((float(fields[2]), fields[1].replace("\\", "")))
    if len(named) != len(paths):
        fail(f"the flow timed {len(named)} of {len(paths)} paths in {mode} {corner}, see {log}")
    for (signoff_slack, _, start, _, end), flow_slack in zip(paths, named):
        rows.append((check, mode, corner, signoff_slack, flow_slack, end, start))
    ends = {end for _, _, _, _, end in paths}
    own.append((check, mode, corner, sorted(worst)[:ROWS], ends))

# TABLE
table = [f"{'check':<6} {'mode':<5} {'corner':<6} {'sign-off':>9} {'flow':>9} {'diff':>8}  endpoint (from startpoint)"]
over = 0
for check, mode, corner, signoff_slack, flow_slack, end, start in rows:
    difference = flow_slack - signoff_slack
    mark = ""
    if abs(difference) > LIMIT:
        over += 1
        mark = "  over 50 ps"
    table.append(f"{check:<6} {mode:<5} {corner:<6} {signoff_slack:>9.4f} {flow_slack:>9.4f} {difference:>+8.4f}  {end} (from {start}){mark}")
largest = max(rows, key=lambda row: abs(row[4] - row[3]))
table.append(f"largest difference {abs(largest[4] - largest[3]) * 1000:.1f} ps over {len(rows)} paths, at {largest[5]} ({largest[0]} {largest[1]} {largest[2]})")
table.append("")
table.append("The flow's own eight worst endpoints in each session (* also named by sign-off):")
for check, mode, corner, worst, ends in own:
    listed = ", ".join(f"{pin}{'*' if pin in ends else ''} {slack:.4f}" for slack, pin in worst)
    table.append(f"{check} {mode} {corner}: {listed}")
if over:
    table.append(f"FAIL: {over} of {len(rows)} paths differ by more than 50 ps")
else:
    table.append(f"PASS: every path within 50 ps of sign-off")
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(table) + "\n")
print("\n".join(table))
sys.exit(1 if over else 0)
