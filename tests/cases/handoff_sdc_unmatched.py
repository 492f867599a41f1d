import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# Misspell one port
if text.count("[get_ports s_axis_sample_tready]") != 2:
    sys.exit(f"{good}: s_axis_sample_tready is not named twice")
text = text.replace("[get_ports s_axis_sample_tready]", "[get_ports s_axis_sample_tredy]", 1)

open(bad, "w").write(text)
