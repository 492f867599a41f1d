"""Bad inputs for flow/open_nets.py: a copy of an extraction with the first
spare tie net either left out or with its resistors dropped, so that its
loads stand apart from the tie."""
import re
import sys
from pathlib import Path

spef, output, mode = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
lines = spef.read_text().splitlines(keepends=True)
number = next(found.group(1) for line in lines
              if (found := re.match(r"^(\*\d+) spare_\S+_tie_\d+$", line.strip())))
kept, inside, section = [], False, None
for line in lines:
    fields = line.split()
    if line.startswith("*D_NET"):
        inside = fields[1] == number
        section = None
    if inside:
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = fields[0]
        if mode == "missing" or (mode == "detached" and section == "*RES" and not line.startswith("*")):
            continue
    kept.append(line)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("".join(kept))
