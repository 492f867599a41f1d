import argparse
import re
import sys
from pathlib import Path

# ENDPOINTS AWAY FROM THE CHANGE
# Each endpoint's worst slack on the ECO layout against the base's, for every
# endpoint whose worst path does not pass through a cell or net of the change.
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="endpoint table of the base layout")
parser.add_argument("--eco", required=True, help="endpoint table of the ECO layout")
parser.add_argument("--through", required=True, help="endpoints of paths through the change")
parser.add_argument("--limit", type=float, default=0.010)
parser.add_argument("--name", required=True)
arguments = parser.parse_args()

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def table(path):
    rows = {}
    group = None
    for line in Path(path).read_text().splitlines():
        if re.match(r"^(max|min)_delay/(setup|hold) group ", line):
            group = line.split()[-1]
            continue
        match = ROW.match(line)
        if match:
            rows[(group, match.group(1))] = float(match.group(5))
        elif line.strip() and not line.startswith(("Endpoint", "---", " ")) and group is not None:
            sys.exit(f"FAIL: {path}: line not understood: {line}")
    if not rows:
        sys.exit(f"FAIL: {path}: no endpoint")
    return rows


base = table(arguments.base)
eco = table(arguments.eco)
through = set(table(arguments.through))
missing = [key for key in base if key not in eco]
compared = [(abs(eco[key] - base[key]), key) for key in base if key in eco and key not in through]
compared.sort(reverse=True)
over = [item for item in compared if item[0] > arguments.limit]
print(f"{arguments.name}: {len(base)} base endpoints, {len(through)} through the change, {len(compared)} compared")
for difference, (group, endpoint) in compared[:5]:
    print(f"  {endpoint} ({group}): {base[(group, endpoint)]:.4f} -> {eco[(group, endpoint)]:.4f} ns")
print(f"{arguments.name}: largest difference away from the change {compared[0][0] * 1000:.1f} ps (limit {arguments.limit * 1000:.0f} ps)")
if missing:
    print(f"FAIL: {len(missing)} base endpoints missing in the ECO table, first {missing[0]}")
if over:
    print(f"FAIL: {len(over)} endpoints away from the change moved by more than {arguments.limit * 1000:.0f} ps")
if missing or over:
    sys.exit(1)
print(f"PASS: {arguments.name}")
