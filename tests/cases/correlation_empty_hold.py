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

# Leave the shift hold report at the fast corner without a path
(case / "timing/shift/fast_1p32V_m40C/hold.rpt").write_text("No paths found.\n")
