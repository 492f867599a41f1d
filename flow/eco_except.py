import argparse
import re
import sys
from pathlib import Path

# EXCEPT LIST
# The frozen table's except list is rewritten from the placement stage's list
# of the base cells that the ECO removed, between its two marker comments.
parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True)
parser.add_argument("--configuration", required=True)
arguments = parser.parse_args()

names = sorted(line.strip() for line in Path(arguments.removed).read_text().splitlines() if line.strip())
rows = []
for start in range(0, len(names), 6):
    rows.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
block = "except = [\n" + "\n".join(rows) + "\n]\n"

text = Path(arguments.configuration).read_text()
pattern = re.compile(r"(# EXCEPT, WRITTEN BY flow/eco_except.py\n).*?(# END OF EXCEPT\n)", re.S)
if not pattern.search(text):
    sys.exit(f"no except markers in {arguments.configuration}")
text = pattern.sub(lambda match: match.group(1) + block + match.group(2), text)
Path(arguments.configuration).write_text(text)
print(f"{len(names)} removed base cells listed in {arguments.configuration}")
