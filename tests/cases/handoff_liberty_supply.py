import sys

good, bad = sys.argv[1:3]
lines = open(good).read().splitlines()

# Drop the ground pin of one output
start = lines.index('    pin("m_axis_pixel_tlast") {')
ground = lines.index('      related_ground_pin : "VSS";', start)
if ground != start + 2:
    sys.exit(f"{good}: m_axis_pixel_tlast does not name its ground pin first")
del lines[ground]

open(bad, "w").write("\n".join(lines) + "\n")
