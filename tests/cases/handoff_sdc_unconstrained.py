import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# Drop both output delays of the pixel stream
text, count = re.subn(r"set_output_delay [^\n]* \$pixel_outputs\n", "", text)
if count != 2:
    sys.exit(f"{good}: {count} output delays on $pixel_outputs")

open(bad, "w").write(text)
