import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Global-routing usage of a band, from the congestion map of a routed database.")
parser.add_argument("--odb", required=True)
parser.add_argument("--band", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="band in um; by default the placement blockage with a density limit")
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
arguments = parser.parse_args()

database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None or not grid.getGridX():
    sys.exit(f"FAIL: {arguments.odb} holds no global-routing congestion map")

if arguments.band:
    band = [round(value * unit) for value in arguments.band]
else:
    limited = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() < 100]
    if len(limited) != 1:
        sys.exit(f"FAIL: {len(limited)} placement blockages with a density limit, and no --band")
    box = limited[0].getBBox()
    band = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

columns = [index for index, x in enumerate(grid.getGridX()) if band[0] <= x < band[2]]
rows = [index for index, y in enumerate(grid.getGridY()) if band[1] <= y < band[3]]
if not columns or not rows:
    sys.exit("FAIL: the band holds no global-routing cell")
print("band %.1f %.1f %.1f %.1f um, %d x %d global-routing cells" % (*[value / unit for value in band], len(columns), len(rows)))
print(f"{'layer':<8} {'capacity':>9} {'usage':>9} {'usage %':>8} {'cells over 90%':>15} {'cells full':>11}")
totals = [0, 0]
for name in arguments.layers.split():
    layer = database.getTech().findLayer(name)
    if layer is None:
        sys.exit(f"FAIL: no layer {name}")
    capacity = usage = busy = full = 0
    for column in columns:
        for row in rows:
            cell_capacity = grid.getCapacity(layer, column, row)
            cell_usage = grid.getUsage(layer, column, row)
            capacity += cell_capacity
            usage += cell_usage
            if cell_capacity and cell_usage > 0.9 * cell_capacity:
                busy += 1
            if cell_usage >= cell_capacity:
                full += 1
    totals[0] += capacity
    totals[1] += usage
    print(f"{name:<8} {capacity:>9.0f} {usage:>9.0f} {100 * usage / max(capacity, 1):>8.1f} {busy:>15d} {full:>11d}")
print(f"{'all':<8} {totals[0]:>9.0f} {totals[1]:>9.0f} {100 * totals[1] / max(totals[0], 1):>8.1f}")
