import argparse
import os
import re
import sys
import threading

import odb


def read_lef(database, path):
    # The reader reports on the process's standard output. Its lines are passed
    # on and kept while it reads, so that a warning counts as a fault.
    sys.stdout.flush()
    saved = os.dup(1)
    reading, writing = os.pipe()
    lines = []

    def relay():
        with os.fdopen(reading) as stream:
            for line in stream:
                os.write(saved, line.encode())
                lines.append(line.rstrip("\n"))

    thread = threading.Thread(target=relay)
    thread.start()
    os.dup2(writing, 1)
    os.close(writing)
    try:
        library = odb.read_lef(database, path)
    finally:
        os.dup2(saved, 1)
        thread.join()
        os.close(saved)
    return library, [line for line in lines if re.search(r"\[(WARNING|ERROR)", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.lef) or os.path.getsize(arguments.lef) == 0:
        sys.exit(f"{arguments.lef} is missing or empty")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    design = block.getName()
    microns = block.getDbUnitsPerMicron()

    # READ BACK
    library, faults = read_lef(database, arguments.lef)
    master = library.findMaster(design) if library else None
    if not master:
        sys.exit(f"{arguments.lef} has no macro {design}")

    die = block.getDieArea()
    die_size = f"{die.dx() / microns:.2f} x {die.dy() / microns:.2f}"
    lef_size = f"{master.getWidth() / microns:.2f} x {master.getHeight() / microns:.2f}"
    if lef_size != die_size:
        faults.append(f"the macro is {lef_size} um, the die {die_size} um")

    for port in block.getBTerms():
        name = port.getName()
        pin = master.findMTerm(name)
        if not pin:
            faults.append(f"{name} has no pin")
        elif not pin.getMPins():
            faults.append(f"{name} has no shape")
        elif pin.getSigType() != port.getSigType():
            faults.append(f"{name} is {pin.getSigType()}, not {port.getSigType()}")

    supplies = [pin.getName() for pin in master.getMTerms() if pin.getSigType() in ("POWER", "GROUND")]
    for kind in ("POWER", "GROUND"):
        if kind not in [pin.getSigType() for pin in master.getMTerms()]:
            faults.append(f"no pin has USE {kind.lower()}")

    # ANTENNA AREAS
    # Each signal pin must carry the gate and diffusion areas of the cell pins
    # on its net inside the block, on the layer of its own shapes, and nothing
    # where the net has none.
    counted = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0}
    for port in block.getBTerms():
        pin = master.findMTerm(port.getName())
        if port.getSigType() != "SIGNAL" or not pin:
            continue
        expected = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
        for cell_pin in port.getNet().getITerms() if port.getNet() else []:
            model = cell_pin.getMTerm().getDefaultAntennaModel()
            expected["ANTENNAGATEAREA"] += sum(area for area, layer in model.getGateArea()) if model else 0.0
            expected["ANTENNADIFFAREA"] += sum(area for area, layer in cell_pin.getMTerm().getDiffArea())
        model = pin.getDefaultAntennaModel()
        found = {
            "ANTENNAGATEAREA": [(area, layer.getName()) for area, layer in model.getGateArea()] if model else [],
            "ANTENNADIFFAREA": [(area, layer.getName()) for area, layer in pin.getDiffArea()],
        }
        layer = {box.getTechLayer().getName() for shape in port.getBPins() for box in shape.getBoxes()}
        for keyword, area in expected.items():
            entries = found[keyword]
            if area == 0 and entries:
                faults.append(f"{port.getName()} has {keyword} {entries[0][0]}, its net has none")
            elif area > 0 and not entries:
                faults.append(f"{port.getName()} has no {keyword}, its net has {area:.5f} um2")
            elif area > 0 and (len(entries) != 1 or abs(entries[0][0] - area) > 1e-4):
                faults.append(f"{port.getName()} has {keyword} {entries}, its net has {area:.5f} um2")
            elif area > 0 and {entries[0][1]} != layer:
                faults.append(f"{port.getName()} has {keyword} on {entries[0][1]}, its pin is on {sorted(layer)}")
            elif area > 0:
                counted[keyword] += 1

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"{len(faults)} faults in {arguments.lef}")
    print(
        f"PASS: {arguments.lef} is {lef_size} um with all {len(block.getBTerms())} ports, supplies {', '.join(supplies)}, "
        f"{counted['ANTENNAGATEAREA']} gate and {counted['ANTENNADIFFAREA']} diffusion areas as in the layout"
    )


if __name__ == "__main__":
    main()
