import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

WINDOWS = ("idle", "busy")
CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
SCOPE = "daisy_dmas_tb/dut"
MIN_ANNOTATED = 95.0


class Miss(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **(env or {})})
        except subprocess.TimeoutExpired:
            raise Miss(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise Miss(f"{command[0]} exit {result.returncode}, see {log}\n{tail}")
    return time.time() - started


def kit_path(*parts):
    return Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)


# INPUTS
def prepare(arguments, work):
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Miss(f"{tool} is not installed")
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise Miss(f"{arguments.design} names no single +test=workload run")
    sram = kit_path("sg13g2_sram", "verilog")
    inputs = {
        "database": Path(arguments.db),
        "constraints": Path(arguments.sdc),
        "cell library": kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        "clock gate model": Path("tests/own_clock_gate.v"),
        "dump block": Path("tests/own_power_dump.svh"),
    }
    inputs.update({f"bench file {path}": Path(path) for path in bench["files"]})
    models = [sram / f"{name}.v" for name in design["macros"]]
    models += [sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    inputs.update({f"memory model {path.name}": path for path in models})
    if arguments.spef:
        inputs["parasitics"] = Path(arguments.spef)
    missing = [f"{what} ({path})" for what, path in inputs.items() if not path.is_file()]
    if missing:
        raise Miss("missing input: " + ", ".join(missing))

    # A copy of the database keeps the run whole while the flow rewrites its own
    database = work / "design.odb"
    shutil.copyfile(inputs["database"], database)
    parasitics = None
    if arguments.spef:
        parasitics = work / "design.spef"
        shutil.copyfile(inputs["parasitics"], parasitics)
    period = design["clocks"][0]["period_ns"]
    return design, bench, workload[0].split() + [f"+period_ns={period}"], database, parasitics, inputs, models


def build(design, bench, database, inputs, models, work):
    seconds = run(["openroad", "-no_init", "-exit", "flow/own_write_netlist.tcl"], work / "netlist.log", 600,
                  {"INPUT": str(database), "OUTPUT": str(work / "netlist.v")})

    # Cell models from the kit's Liberty, whose clock gate has no function there
    seconds += run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {inputs['cell library']}; "
                    f"write_verilog -noattr {work / 'cells.v'}"], work / "cells.log", 600)
    modeled = set(re.findall(r"^module (\w+)", (work / "cells.v").read_text(), re.M))
    modeled |= set(re.findall(r"^module (\w+)", inputs["clock gate model"].read_text(), re.M))
    modeled |= set(design["macros"])
    used = set(re.findall(r"^\s*(sg13g2_\w+|RM_\w+) ", (work / "netlist.v").read_text(), re.M))
    if used - modeled:
        raise Miss("no model for " + ", ".join(sorted(used - modeled)))

    # The bench with the activity dump added before its last endmodule
    source = Path(bench["files"][-1]).read_text()
    end = source.rindex("endmodule")
    (work / "bench.sv").write_text(source[:end] + inputs["dump block"].read_text() + source[end:])
    bench_files = [str(work / "bench.sv") if path == bench["files"][-1] else path for path in bench["files"]]

    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "2", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", str(work / "obj_dir"), "-o", "bench",
               *bench_files, str(work / "netlist.v"), str(work / "cells.v"), str(inputs["clock gate model"]),
               *map(str, models)]
    seconds += run(command, work / "verilator.log", 3600)
    return seconds


# RUNS
def bench_run(work, plusargs, name, extra=()):
    log = work / f"{name}.log"
    seconds = run([str(work / "obj_dir" / "bench"), *plusargs, *extra], log, 3600)
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        raise Miss(f"the {name} run failed: {errors[0]}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    return lines, figures, seconds


def simulate(work, plusargs):
    lines, figures, seconds = bench_run(work, plusargs, "workload")
    if "BENCH PASS" not in [line.strip() for line in lines]:
        raise Miss("the workload run on the netlist did not end with BENCH PASS")
    needed = ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"]
    absent = [name for name in needed if name not in figures]
    if absent:
        raise Miss("the workload run printed no FIGURE " + ", ".join(absent))
    windows = {"idle": (figures["idle_start_ns"], figures["idle_end_ns"]),
               "busy": (figures["busy_start_ns"], figures["busy_end_ns"])}
    for window, (start, end) in windows.items():
        if end <= start:
            raise Miss(f"the {window} window is empty ({start} to {end} ns)")

    # One run for each window, each checked against the first run's tile starts
    for window, (start, end) in windows.items():
        dump = work / f"{window}.vcd"
        lines, _, took = bench_run(work, plusargs, f"{window}_dump",
                                   [f"+dump_file={dump}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
        seconds += took
        marks = [re.fullmatch(r"DUMP end (\d+) ns, tile starts (\d+) (\d+) ns", line.strip()) for line in lines]
        marks = [mark for mark in marks if mark]
        if len(marks) != 1 or int(marks[0].group(1)) != end:
            raise Miss(f"the {window} dump run did not stop at {end} ns")
        if window == "busy" and (int(marks[0].group(2)), int(marks[0].group(3))) != (start, end):
            raise Miss(f"the busy dump run started its tiles at {marks[0].group(2)} and {marks[0].group(3)} ns, "
                       f"not at {start} and {end} ns")
        if not dump.is_file() or dump.stat().st_size == 0:
            raise Miss(f"the {window} run wrote no activity")
        started = time.time()
        rewrite_vcd(dump, work / f"{window}_activity.vcd")
        seconds += time.time() - started
    return windows, seconds


# OpenSTA's VCD reader takes an identifier that begins with # on a vector or
# real value line for a time, so those identifiers get a prefix that no
# Verilator identifier has. Scalar value lines have no space and read well.
PREFIX = "~~~~~~"
VECTOR_VARIABLE = re.compile(r"^(\s*\$var (?:wire|reg|real) (?!1 )\d+ )#", re.M)
VECTOR_VALUE = re.compile(rb"^([br]\S*) #", re.M)


def rewrite_vcd(raw, fixed):
    with open(raw, "rb") as source, open(fixed, "wb") as target:
        header = []
        for line in source:
            header.append(line.decode())
            if "$enddefinitions" in line.decode():
                break
        else:
            raise Miss(f"{raw} has no $enddefinitions")
        target.write(VECTOR_VARIABLE.sub(lambda match: match.group(1) + PREFIX + "#", "".join(header)).encode())
        rest = b""
        while True:
            block = source.read(1 << 26)
            if not block:
                break
            block = rest + block
            cut = block.rfind(b"\n") + 1
            rest = block[cut:]
            target.write(VECTOR_VALUE.sub(rb"\1 " + PREFIX.encode() + rb"#", block[:cut]))
        target.write(VECTOR_VALUE.sub(rb"\1 " + PREFIX.encode() + rb"#", rest))
    Path(raw).unlink()


# POWER
# Every corner reads the same two activity files. The three corners of a
# window run side by side, one thread each.
def session(work, database, parasitics, sdc, corner, window):
    report = work / f"{window}_{corner}_power.json"
    report.unlink(missing_ok=True)
    log = work / f"{window}_{corner}_power.log"
    run(["openroad", "-no_init", "-threads", "1", "-exit", "flow/own_idle_power.tcl"], log, 3600,
        {"INPUT": str(database), "SPEF": str(parasitics or ""), "SDC": sdc, "CORNER": corner, "THREADS": "1",
         "WORK": str(work / f"{window}_{corner}_extraction"), "VCD": str(work / f"{window}_activity.vcd"), "SCOPE": SCOPE, "REPORT": str(report)})
    text = log.read_text(errors="replace")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise Miss(f"no activity annotation report in {log}")
    if not report.is_file():
        raise Miss(f"no power report from {log}")
    groups = json.loads(report.read_text())
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise Miss(f"the power report {report} has no {group} total")
    views = re.findall(r"^SRAM view (missing )?\S*_((?:slow|typ|fast)_\w+)\.lib$", text, re.M)
    cells = re.search(r"^cell view \S*sg13g2_stdcell_(\w+)\.lib$", text, re.M)
    wires = "parasitics read from" if parasitics else "parasitics estimated"
    if not cells or not views or not re.search(f"^{wires}", text, re.M):
        raise Miss(f"no view lines or no '{wires}' line in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    figures = {
        "clock": groups["Clock"]["total"] * 1e3,
        "register": groups["Sequential"]["total"] * 1e3,
        "logic": groups["Combinational"]["total"] * 1e3,
        "macro": None if any(missing for missing, _ in views) else groups["Macro"]["total"] * 1e3,
        "annotated": 100.0 * int(annotated.group(1)) / pins if pins else 0.0,
        "cell view": cells.group(1),
        "sram view": ", ".join(sorted({view for _, view in views})),
        "sram missing": sorted({view for missing, view in views if missing}),
    }
    figures["cells"] = figures["clock"] + figures["register"] + figures["logic"]
    return figures


def power(work, database, parasitics, sdc, tables=None):
    results = {corner: {} for corner in CORNERS}
    started = time.time()
    for window in WINDOWS:
        with ThreadPoolExecutor(max_workers=len(CORNERS) + 1) as pool:
            jobs = {corner: pool.submit(session, work, database, parasitics, sdc, corner, window) for corner in CORNERS}
            if tables and window == "busy":
                jobs["tables"] = pool.submit(recovery_tables, work, database, parasitics, sdc, tables)
            for corner, job in jobs.items():
                if corner in CORNERS:
                    results[corner][window] = job.result()
                else:
                    job.result()
        (work / f"{window}_activity.vcd").unlink()
    return results, time.time() - started


# The clock network by group, the registers by unit and the hold delay cells
# by path, from the busy window at the typical corner.
def recovery_tables(work, database, parasitics, sdc, tables):
    log = work / "recovery_tables.log"
    Path(tables).unlink(missing_ok=True)
    run(["openroad", "-no_init", "-threads", "1", "-exit", "flow/recovery_tables.tcl"], log, 3600,
        {"INPUT": str(database), "SPEF": str(parasitics or ""), "SDC": sdc, "VCD": str(work / "busy_activity.vcd"),
         "SCOPE": SCOPE, "REPORT": str(tables)})
    text = Path(tables).read_text() if Path(tables).is_file() else ""
    for heading in ("clock network", "registers by unit", "hold delay cells by path"):
        if not re.search(f"^{heading}", text, re.M):
            raise Miss(f"the recovery tables {tables} have no '{heading}' table, see {log}")


# REPORT
def ratio(figures):
    if figures["busy"]["cells"] <= 0:
        return float("inf")
    return 100.0 * figures["idle"]["cells"] / figures["busy"]["cells"]


def report(arguments, plusargs, windows, results, seconds, limit):
    print(f"netlist of {arguments.db}, workload run {' '.join(plusargs)}")
    print(f"build {seconds[0]:.0f} s, simulation {seconds[1]:.0f} s, power {seconds[2]:.0f} s")
    for window in WINDOWS:
        start, end = windows[window]
        print(f"{window} window {start} to {end} ns")
    if arguments.spef:
        print(f"parasitics from {arguments.spef}, propagated clocks")
    else:
        print("no SPEF, parasitics estimated from placement, ideal clocks")
    print()

    print(f"{'corner':<7} {'cell view':<16} SRAM view")
    for corner in CORNERS:
        figures = results[corner]["idle"]
        sram = "missing " + figures["sram view"] if figures["sram missing"] else figures["sram view"]
        print(f"{corner:<7} {figures['cell view']:<16} {sram}")
    print()

    print(f"{'corner':<7} {'window':<7} {'clock mW':>9} {'registers mW':>13} {'logic mW':>9} {'cells mW':>9} "
          f"{'SRAMs mW':>9} {'annotated':>10} {'idle ratio':>11}")
    for corner in CORNERS:
        for window in WINDOWS:
            figures = results[corner][window]
            macro = "missing" if figures["macro"] is None else f"{figures['macro']:.4f}"
            share = f"{ratio(results[corner]):.2f}%" if window == "idle" else ""
            print(f"{corner:<7} {window:<7} {figures['clock']:>9.4f} {figures['register']:>13.4f} "
                  f"{figures['logic']:>9.4f} {figures['cells']:>9.4f} {macro:>9} {figures['annotated']:>9.1f}% "
                  f"{share:>11}".rstrip())
    print()

    # ESTIMATES
    print("Every figure is an estimate. The activity comes from a zero-delay simulation of the netlist, which has "
          "no glitches, so the logic column is low most of all.")
    if arguments.spef:
        print("The wire loads come from that SPEF with its capacitance scaled by 1.12 at the slow corner and by 0.88 "
              "at the fast one, as sign-off's extraction is, and as written at the typical corner.")
    else:
        print("No SPEF was given, so the wire loads are placement estimates and the clocks are ideal, without the "
              "clock tree's slews.")
    present = [results[corner]["idle"]["sram view"] for corner in CORNERS
               if not results[corner]["idle"]["sram missing"]]
    print(f"The SRAM column rests on the SRAM Liberty's own power model and takes no part in the ratio. "
          f"SRAM views exist at {', '.join(present) or 'no corner'}.")
    for corner in CORNERS:
        missing = results[corner]["idle"]["sram missing"]
        if missing:
            print(f"The {CORNER_NAMES[corner]} corner has no SRAM view at {', '.join(missing)}, "
                  f"so its SRAM column is missing.")
    for corner in CORNERS:
        figures = results[corner]["idle"]
        if not figures["sram missing"] and figures["sram view"] != figures["cell view"]:
            print(f"The {CORNER_NAMES[corner]} corner pairs the cells at {figures['cell view']} with the SRAMs at "
                  f"{figures['sram view']}, the nearest SRAM view.")
    print(f"The verdict is taken on the typical corner's ratio, and the slow and fast ratios must hold the same "
          f"{limit:.1f}% limit too.")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--tables")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design, bench, plusargs, database, parasitics, inputs, models = prepare(arguments, work)
        build_seconds = build(design, bench, database, inputs, models, work)
        windows, run_seconds = simulate(work, plusargs)
        results, power_seconds = power(work, database, parasitics, arguments.sdc, arguments.tables)
    except Miss as miss:
        print(f"FAIL: {miss}")
        return 1

    limit = arguments.limit
    report(arguments, plusargs, windows, results, (build_seconds, run_seconds, power_seconds), limit)
    if arguments.tables:
        print(f"recovery tables written to {arguments.tables}")

    faults = []
    for corner in CORNERS:
        for window in WINDOWS:
            annotated = results[corner][window]["annotated"]
            if annotated < MIN_ANNOTATED:
                faults.append(f"the {window} activity annotates {annotated:.1f}% of the pins at the "
                              f"{CORNER_NAMES[corner]} corner, under {MIN_ANNOTATED:.0f}%")
        if results[corner]["busy"]["cells"] <= 0:
            faults.append(f"the busy window has no standard-cell power at the {CORNER_NAMES[corner]} corner")
    typical = results["typ"]
    others = ", ".join(f"{ratio(results[corner]):.2f}% {corner}" for corner in CORNERS if corner != "typ")
    print(f"idle ratio {ratio(typical):.2f}% at the typical corner ({typical['idle']['cells']:.4f} mW idle against "
          f"{typical['busy']['cells']:.4f} mW busy), {others}, limit {limit:.1f}%")
    for corner in CORNERS:
        if ratio(results[corner]) > limit:
            faults.append(f"the idle ratio of {ratio(results[corner]):.2f}% at the {CORNER_NAMES[corner]} corner "
                          f"is over the {limit:.1f}% limit")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: idle standard-cell power is {ratio(typical):.2f}% of the workload's at the typical corner, "
          f"and every corner holds the {limit:.1f}% limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
