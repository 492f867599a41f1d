import re
import shutil
import sys
from pathlib import Path

run, case = map(Path, sys.argv[1:3])
shutil.rmtree(case, ignore_errors=True)
for report in run.glob("timing/*/*/*.rpt"):
    if report.name in ("setup.rpt", "hold.rpt"):
        copy = case / report.relative_to(run)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(report, copy)

# Take 0.1 ns off the worst func setup slack at the slow corner
report = case / "timing/func/slow_1p08V_125C/setup.rpt"
text = report.read_text()
slacks = [(float(match.group(2)), match) for match in re.finditer(r"^(\s+)(-?\d+\.\d+)(\s+slack \()", text, re.M)]
if not slacks:
    sys.exit(f"{report}: no slack line")
slack, match = min(slacks, key=lambda item: item[0])
report.write_text(text[:match.start(2)] + f"{slack - 0.1:.4f}" + text[match.end(2):])
