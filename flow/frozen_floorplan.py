import argparse
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Writes a DEF with the die, rows, macros and pins of a layout.")
parser.add_argument("--def", dest="layout", required=True, help="the final DEF of the released layout")
parser.add_argument("--release", required=True, help="release name and commit, for the header")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = Path(arguments.layout).read_text()
header = []
for keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
    found = re.search(rf"^{keyword} .*;$", text, re.M)
    if not found:
        sys.exit(f"no {keyword} line in {arguments.layout}")
    header.append(found.group(0))

# The rows give the core outline. Sign-off refuses a start database without
# a cell, so the SRAM macros, fixed since the floorplan, come with them.
rows = re.findall(r"^ROW .*;$", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
pins = re.search(r"^PINS (\d+) ;$.*?^END PINS$", text, re.M | re.S)
if not rows or not components or not pins:
    sys.exit(f"no rows, components or pins in {arguments.layout}")
macros = [entry for entry in re.findall(r"^\s*- .*?;$", components.group(1), re.M | re.S)
          if entry.split()[2].startswith("RM_IHPSG13_")]
if len(macros) != 7:
    sys.exit(f"{len(macros)} SRAM macros in {arguments.layout}, not 7")
count = int(pins.group(1))
names = re.findall(r"^\s*- (\S+) \+ NET", pins.group(0), re.M)
if len(names) != count:
    sys.exit(f"the PINS section says {count} pins and holds {len(names)}")

digest = hashlib.sha256(text.encode()).hexdigest()
lines = [f"# Written by flow/frozen_floorplan.py from the final DEF of {arguments.release}, sha256 {digest}.",
         "# It holds the die, rows, SRAM macros and pins only, as the start of the frozen check of the pins and outline."]
lines += header + rows + [f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS", pins.group(0), "END DESIGN", ""]
Path(arguments.output).write_text("\n".join(lines))
print(f"{arguments.output}: die, {len(rows)} rows, {len(macros)} macros and {count} pins of {arguments.layout}")
