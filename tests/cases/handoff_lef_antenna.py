import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# Drop the gate area of one input pin
start = text.index("PIN s_axis_delay_tvalid\n")
end = text.index("END s_axis_delay_tvalid\n", start)
pin = re.sub(r"\s*ANTENNAMODEL OXIDE1 ;\n\s*ANTENNAGATEAREA [^\n]*;\n", "\n", text[start:end])
if pin == text[start:end]:
    sys.exit(f"{good}: s_axis_delay_tvalid has no gate area to drop")

open(bad, "w").write(text[:start] + pin + text[end:])
