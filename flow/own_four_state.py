import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "own_four_state_tb"
SIMULATION_SECONDS = 600

# SIMULATION OUTPUT
# Every line that the bench or vvp prints must match one of these.
KNOWN_LINES = [
    r"inputs unknown for \d+ ns",
    r"(?P<before>\d+) control outputs unknown before reset",
    r"resets released at [\d.]+ ns",
    r"(write|read) 0x[0-9a-f]{2} = 0x[0-9a-fxz]{8}, (B|R)RESP [01xz]{2}",
    r"UNKNOWN (?P<output>\w+) = [01xz]+ at [\d.]+ ns",
    r"NO HANDSHAKE \w+ at [\d.]+ ns",
    r"(?P<cycles>\d+) cycles checked, (?P<accesses>\d+) register accesses, (?P<unknowns>\d+) unknown control outputs, "
    r"(?P<missing>\d+) missing handshakes",
    r"FOUR-STATE (?P<verdict>PASS|FAIL)",
    r"\S+: \$finish called at \d+ \(\d+[a-z]*s\)",
]


def kit_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    return [
        sram / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        cells / "sg13g2_stdcell.v",
        cells / "sg13g2_udp.v",
    ]


def simulate(name, design, bench, work):
    missing = [str(path) for path in [Path(bench), *design, *kit_models()] if not Path(path).is_file()]
    if missing:
        return False, "missing input", [f"missing file {path}" for path in missing]

    image = work / f"{name}.vvp"
    compile_log = work / f"{name}.compile.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", TOP, "-o", str(image),
               bench, *map(str, design), *map(str, kit_models())]
    with open(compile_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return False, "compile error", [f"iverilog exit {built.returncode}, see {compile_log}"]

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        return False, "time-out", [f"vvp ran past {SIMULATION_SECONDS} s"]
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return False, "crash", [f"vvp exit {run.returncode}, see {work / (name + '.log')}"]

    # Parse every line
    faults = []
    fields = {}
    unknown_outputs = []
    for line in (run.stdout + run.stderr).splitlines():
        line = line.strip()
        if not line:
            continue
        for pattern in KNOWN_LINES:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            faults.append(f"unparsed line: {line}")
            continue
        found = {key: value for key, value in match.groupdict().items() if value is not None}
        if "output" in found:
            unknown_outputs.append(found.pop("output"))
        if line.startswith("NO HANDSHAKE"):
            faults.append(line.lower())
        fields.update(found)

    for key in ("before", "cycles", "unknowns", "missing", "verdict"):
        if key not in fields:
            faults.append(f"the run printed no {key} figure")
    if faults:
        return False, "unread output", faults

    if int(fields["before"]) == 0:
        faults.append("no control output was unknown before reset, so the inputs' X never reached the design")
    if int(fields["cycles"]) == 0:
        faults.append("no cycle was checked")
    if int(fields["unknowns"]) > 0:
        names = ", ".join(sorted(set(unknown_outputs)))
        faults.append(f"{fields['unknowns']} unknown control output samples after reset ({names})")
    if int(fields["missing"]) > 0:
        faults.append(f"{fields['missing']} register handshakes never came")
    if fields["verdict"] != "PASS" and not faults:
        faults.append("the bench printed FOUR-STATE FAIL")
    figure = f"{fields['cycles']} cycles, {fields['unknowns']} unknown"
    return not faults, figure, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tests/own_four_state_tb.sv")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's")
    parser.add_argument("--netlist", nargs="*", default=[])
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl if arguments.rtl else json.loads(Path(arguments.design).read_text())["files"]

    designs = [("rtl", [Path(path) for path in rtl])]
    for netlist in arguments.netlist:
        designs.append((Path(netlist).stem, [Path(netlist)]))

    failed = 0
    print(f"{'design':<12} {'result':<6} figure")
    for name, design in designs:
        passed, figure, details = simulate(name, design, arguments.bench, work)
        print(f"{name:<12} {'PASS' if passed else 'FAIL':<6} {figure}")
        for detail in details:
            print(f"  {detail}")
        failed += not passed

    if failed:
        print(f"FAIL: {failed} of {len(designs)} designs show an unknown control output or could not be checked")
        return 1
    names = ", ".join(name for name, _ in designs)
    print(f"PASS: no control output is unknown after both resets on {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
