import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from pending_rows import judge, pending_keys


def run(command, log):
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            output.write(f"{command[0]} could not run: {error}\n")
            status = 127
    return status, time.time() - started, Path(log).read_text(errors="replace").splitlines()


def last(lines, *patterns):
    for pattern in patterns:
        found = [line.strip() for line in lines if re.search(pattern, line)]
        if found:
            return found[-1]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--configuration", action="append", required=True,
                        help="a configuration, or CONFIGURATION:TARGET to make TARGET before its run")
    parser.add_argument("--build", required=True, help="build folder of the layout under the own checks")
    parser.add_argument("--final-odb", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--final-spef", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--design", default="design.json", help="design.json of the layout's RTL and bench")
    parser.add_argument("--sources", default=".", help="folder of the layout's rtl, tb, model and tests")
    parser.add_argument("--clone-record", required=True)
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--jobs", type=int, help="cores that the sign-off command may use")
    parser.add_argument("--signoff-run", default="build/signoff/daisy_dmas", help="sign-off run of the layout under the own checks")
    parser.add_argument("--eco", action="store_true", help="add the checks of a metal-only change")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    make = shlex.split(arguments.make) + ["--no-print-directory"]

    # SIGN-OFF COMMAND
    verdicts = []
    for entry in arguments.configuration:
        configuration, _, target = entry.partition(":")
        if target:
            status, seconds, lines = run([*make, target], logs / f"make_{target}.log")
            print(f"make {target}: exit {status}, {seconds:.0f} s")
            if status != 0:
                verdicts.append((f"make {target}", "FAIL", seconds, last(lines, r"failed|FAIL|Error") or "failed"))
                continue
        command = ["signoff", "run", configuration]
        if arguments.jobs:
            command += ["-j", str(arguments.jobs)]
        if arguments.record:
            command.append("--record")
        if arguments.release:
            command.append("--release")
        status, seconds, lines = run(command, logs / f"signoff_{Path(configuration).stem}.log")
        verdict = last(lines, r"^SIGNOFF [A-Z]+")
        result = "PASS" if verdict.startswith("SIGNOFF PASS") else "FAIL"
        if verdict.startswith("SIGNOFF OPEN") and status == 0:
            result = "OPEN"
        verdicts.append((f"signoff {Path(configuration).stem}", result, seconds, verdict or "no verdict"))
        print(f"{' '.join(command)}: {verdict or 'no verdict'} (exit {status}, {seconds:.0f} s)")

    # OWN CHECKS
    # Each is a make target of its own, run on the final layout where it
    # takes a database, and judged by its exit status. Their logs, reports
    # and work folders go under the layout's build folder.
    sources = Path(arguments.sources)
    checks = [
        ("scan-sim", "scan_sim", [f"SCAN_DB={arguments.final_odb}", f"SCAN_CHAINS={arguments.scan_chains}"],
         [r"^SCAN (PASS|FAIL)"]),
        ("four-state", "four_state",
         [f"FOUR_STATE_NETLISTS={arguments.synth_netlist} {arguments.final_netlist}",
          f"FOUR_STATE_DESIGN={arguments.design}", f"FOUR_STATE_BENCH={sources / 'tests' / 'own_four_state_tb.sv'}"],
         [r"^(PASS|FAIL):"]),
        ("lane-latency", "lane_latency", [f"LATENCY_DB={arguments.final_odb}"], [r"^(PASS|FAIL):"]),
        ("idle-power", "idle_power",
         [f"POWER_DB={arguments.final_odb}", f"POWER_SPEF={arguments.final_spef}", f"POWER_DESIGN={arguments.design}"],
         [r"^idle ratio", r"^FAIL:"]),
        ("stage-balance", "stage_balance", [f"BALANCE_DB={arguments.final_odb}", f"BALANCE_SPEF={arguments.final_spef}"],
         [r"^spread", r"^FAIL:"]),
        ("clock-report", "clock_report", [f"CLOCK_DB={arguments.final_odb}", f"CLOCK_SPEF={arguments.final_spef}"],
         [r"^(PASS|FAIL)"]),
        ("correlation", "correlation",
         [f"CORRELATION_DB={arguments.final_odb}", f"CORRELATION_SPEF={arguments.final_spef}",
          f"SIGNOFF_RUN={arguments.signoff_run}"],
         [r"^largest difference", r"^FAIL:"]),
        ("floorplan-check", "floorplan", [f"FLOORPLAN_DB={arguments.final_odb}"], [r"^FAIL:", r"^flops"]),
        ("handoff", "handoff", [f"HANDOFF_BUILD={build}"], [r"^PASS: \d+ files", r"^FAIL:", r"failed, see"]),
        # The 512-tile frame runs on the RTL, since its streams come from files
        ("frame-bench", "frame_bench", [f"FRAME_SOURCES={sources}"], [r"^FRAME (PASS|FAIL)"]),
    ]
    if arguments.eco:
        checks += [
            ("eco-timing", "eco_timing", [], [r"^(slow|fast|typ): (PASS|FAIL)", r"FAIL"]),
            ("eco-margins", "eco_margins", [], [r"largest difference", r"^FAIL"]),
        ]
    rows = []
    for target, key, variables, patterns in checks:
        status, seconds, lines = run([*make, target, f"CHECK_BUILD={build}", *variables], logs / f"own_{key}.log")
        figure = last(lines, *patterns) or (lines[-1].strip() if lines else "no output")
        rows.append((target, "PASS" if status == 0 else "FAIL", seconds, figure, key))

    # Clone record
    record = Path(arguments.clone_record)
    text = record.read_text() if record.is_file() else ""
    copies = re.search(r"^\d+ registers, \d+ register copies.*$", text, re.M)
    alone = "Every copy reaches its own lane alone, and no original reaches a lane." in text
    figure = copies.group(0) if copies else f"no summary in {record}"
    rows.append(("clone record", "PASS" if copies and alone else "FAIL", 0.0, figure, "clone_record"))

    # SUMMARY
    pending = pending_keys("signoff/pending")
    width = max(len(row[0]) for row in verdicts + rows)
    table = [f"{'check':<{width}} {'result':<6} {'time':>7}  figure"]
    for name, result, seconds, verdict in verdicts:
        table.append(f"{name:<{width}} {result:<6} {seconds:>6.0f}s  {verdict}")
    for name, result, seconds, figure, key in rows:
        listed = " (listed in signoff/pending)" if result == "FAIL" and name in pending else ""
        table.append(f"{name:<{width}} {result:<6} {seconds:>6.0f}s  {figure}{listed}")

    # Hand-off set, listed only when this run's views passed their checks
    handoff = next(row for row in rows if row[0] == "handoff")
    listing = build / "reports" / "handoff.txt"
    if handoff[1] == "PASS" and listing.is_file():
        files = listing.read_text().splitlines()
        table.append(f"hand-off set of {build}: {len(files)} files, each with its size in bytes and its sha256")
        table += [f"  {line}" for line in files]
    lines, status = judge([(row[0], row[1]) for row in verdicts + rows], pending)
    table += lines
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return status


if __name__ == "__main__":
    sys.exit(main())
