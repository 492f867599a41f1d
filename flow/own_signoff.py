import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CONFIGURATION = "signoff/daisy_dmas.toml"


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


def pending_keys(path):
    if not Path(path).is_file():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--final-odb", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--clone-record", required=True)
    parser.add_argument("--handoff-listing", required=True)
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--release", action="store_true")
    arguments = parser.parse_args()
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    make = shlex.split(arguments.make) + ["--no-print-directory"]

    # SIGN-OFF COMMAND
    command = ["signoff", "run", CONFIGURATION]
    if arguments.record:
        command.append("--record")
    if arguments.release:
        command.append("--release")
    status, seconds, lines = run(command, logs / "signoff.log")
    verdict = last(lines, r"^SIGNOFF [A-Z]+")
    signoff_result = "PASS" if verdict.startswith("SIGNOFF PASS") else "FAIL"
    if verdict.startswith("SIGNOFF OPEN") and status == 0:
        signoff_result = "OPEN"
    signoff_seconds = seconds
    print(f"{' '.join(command)}: {verdict or 'no verdict'} (exit {status}, {seconds:.0f} s)")

    # OWN CHECKS
    # Each is a make target of its own, run on the final layout where it
    # takes a database, and judged by its exit status.
    checks = [
        ("scan-sim", "scan_sim", [], [r"^SCAN (PASS|FAIL)"]),
        ("four-state", "four_state", [f"FOUR_STATE_NETLISTS={arguments.synth_netlist} {arguments.final_netlist}"],
         [r"^(PASS|FAIL):"]),
        ("lane-latency", "lane_latency", [f"LATENCY_DB={arguments.final_odb}"], [r"^(PASS|FAIL):"]),
        ("idle-power", "idle_power", [f"POWER_DB={arguments.final_odb}"], [r"^idle ratio", r"^FAIL:"]),
        ("stage-balance", "stage_balance",
         [f"BALANCE_DB={arguments.final_odb}", f"BALANCE_SPEF={Path(arguments.final_odb).with_name('final.spef')}"],
         [r"^spread", r"^FAIL:"]),
        ("clock-report", "clock_report", [], [r"^(PASS|FAIL)"]),
        ("ci-flow", "floorplan", [], [r"^utilization", r"^FAIL:"]),  # floorplan and scan flops
        ("handoff", "handoff", [], [r"^PASS: \d+ files", r"^FAIL:", r"failed, see"]),
        # The 512-tile frame runs on the RTL, since its streams come from files
        ("frame-bench", "frame_bench", [], [r"^FRAME (PASS|FAIL)"]),
    ]
    rows = []
    for target, key, variables, patterns in checks:
        status, seconds, lines = run([*make, target, *variables], logs / f"own_{key}.log")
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
    table = [f"{'check':<14} {'result':<6} {'time':>7}  figure"]
    table.append(f"{'signoff':<14} {signoff_result:<6} {signoff_seconds:>6.0f}s  {verdict or 'no verdict'}")
    for name, result, seconds, figure, key in rows:
        listed = " (listed in signoff/pending)" if result == "FAIL" and key in pending else ""
        table.append(f"{name:<14} {result:<6} {seconds:>6.0f}s  {figure}{listed}")

    # Hand-off set, listed only when this run's views passed their checks
    handoff = next(row for row in rows if row[0] == "handoff")
    listing = Path(arguments.handoff_listing)
    if handoff[1] == "PASS" and listing.is_file():
        files = listing.read_text().splitlines()
        table.append(f"hand-off set: {len(files)} files, each with its size in bytes and its sha256")
        table += [f"  {line}" for line in files]
    failed = [row[0] for row in rows if row[1] == "FAIL"]
    if signoff_result == "FAIL":
        failed.insert(0, "signoff")
    if failed:
        table.append(f"FAIL: {', '.join(failed)}")
    elif signoff_result == "OPEN":
        table.append("OPEN: every own check passes, and sign-off fails only on its pending rows")
    else:
        table.append("PASS: sign-off and every own check")
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
