"""Planted faults in the access error flags of STATUS.

Each case copies the RTL of a patched copy, changes one thing in WRITE_ERROR or
READ_ERROR, builds the bench with Verilator and runs the bench runs that read
the flags. A case passes when at least one run fails. The unchanged copy runs
too and must pass every run, so that a failure comes from the fault.
"""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

from bad_rtl import kit_models

RUNS = [
    ["+test=registers", "+seed=8", "+then=error_flags"],
    ["+test=register_reset", "+seed=6", "+then=error_flag_resets"],
    ["+test=ready", "+seed=4"],
    ["+test=saturation", "+seed=11"],
]

WRITE_FLAG = "      write_error <= (write_now & write_refused) | (write_error & ~status_read);\n"
READ_FLAG = "      read_error <= (ar_take & ~read_mapped) | (read_error & ~status_read);\n"
CLEAR = "  assign status_read = ar_take && s_axil_araddr[7:2] == STATUS_WORD;\n"

# name: (what the fault does, [(file, text, replacement)])
CASES = {
    "clear_wins": ("a set lost on the edge of a STATUS read's clear",
                   [("dmas_regs.sv", WRITE_FLAG,
                     "      write_error <= ((write_now & write_refused) | write_error) & ~status_read;\n")]),
    "partial_decode": ("a read of COEF1 (0x24) clears the flags, address bits 7:5 not decoded",
                       [("dmas_regs.sv", CLEAR, "  assign status_read = ar_take && s_axil_araddr[4:2] == STATUS_WORD[2:0];\n")]),
    "okay_sets": ("an OKAY write response sets WRITE_ERROR",
                  [("dmas_regs.sv", WRITE_FLAG, "      write_error <= write_now | (write_error & ~status_read);\n")]),
    "core_reset_clears": ("the flags cleared with the core, as BUSY is",
                          [("dmas_regs.sv", WRITE_FLAG,
                            "      write_error <= core_active & ((write_now & write_refused) | (write_error & ~status_read));\n"),
                           ("dmas_regs.sv", READ_FLAG,
                            "      read_error <= core_active & ((ar_take & ~read_mapped) | (read_error & ~status_read));\n")]),
    "gated_enable": ("the flags updated only where the read-data register or a configuration register takes a value",
                     [("dmas_regs.sv", "      write_error <= 1'b0;\n    else\n" + WRITE_FLAG,
                       "      write_error <= 1'b0;\n    else if (ar_take | write_accepted)\n" + WRITE_FLAG),
                      ("dmas_regs.sv", "      read_error <= 1'b0;\n    else\n" + READ_FLAG,
                       "      read_error <= 1'b0;\n    else if (ar_take | write_accepted)\n" + READ_FLAG)]),
}


def build_and_run(name, edits, sources, work):
    """Returns (name, [verdict of each run], reason)."""
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(sources / "rtl", folder / "rtl")
    for file, text, replacement in edits:
        path = folder / "rtl" / file
        content = path.read_text()
        if content.count(text) != 1:
            return name, None, f"the text to change occurs {content.count(text)} times in {file}"
        path.write_text(content.replace(text, replacement))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", "1", "--Mdir", str(folder / "obj"),
               "--top-module", "daisy_dmas_tb", "-o", "bench", *map(str, kit_models()),
               *sorted(str(path) for path in (folder / "rtl").glob("*.sv")), str(sources / "tb" / "daisy_dmas_tb.sv")]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return name, None, f"bench build failed, see {folder / 'build.log'}"
    verdicts = []
    for run in RUNS:
        log = folder / f"{run[0].split('=')[1]}.log"
        try:
            result = subprocess.run([str(folder / "obj" / "bench"), *run, "+period_ns=10"], capture_output=True,
                                    text=True, errors="replace", timeout=900)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "time-out after 900 s\n"
        log.write_text(text)
        lines = text.splitlines()
        passed = "BENCH PASS" in lines and not any(line.startswith(("ERROR", "%Error", "%Fatal")) for line in lines)
        first = next((line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal", "time-out"))), "")
        verdicts.append((run[0], passed, first[:160]))
    return name, verdicts, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", default=".", help="a patched copy with rtl/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", action="append", help="run only these cases")
    arguments = parser.parse_args()
    sources = Path(arguments.sources).resolve()
    work = Path(arguments.work).resolve()
    missing = [str(path) for path in [sources / "rtl", sources / "tb" / "daisy_dmas_tb.sv", *kit_models()] if not path.exists()]
    if missing:
        print(f"BAD FLAGS FAIL: missing {', '.join(missing)}")
        return 1
    if shutil.which("verilator") is None:
        print("BAD FLAGS FAIL: verilator not found")
        return 1
    chosen = arguments.case or list(CASES)
    unknown = [name for name in chosen if name not in CASES]
    if unknown:
        print(f"BAD FLAGS FAIL: unknown case {', '.join(unknown)}")
        return 1
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(build_and_run, name, [] if name == "control" else CASES[name][1], sources, work)
                   for name in ["control"] + chosen]
        for future in futures:
            name, verdicts, reason = future.result()
            results[name] = (verdicts, reason)

    verdicts, reason = results["control"]
    if verdicts is None or not all(passed for _, passed, _ in verdicts):
        print(f"BAD FLAGS FAIL: the copy without a fault does not pass every run: {reason or verdicts}")
        return 1
    print("control, no fault: " + ", ".join(f"{run} PASS" for run, _, _ in verdicts))
    status = 0
    for name in chosen:
        verdicts, reason = results[name]
        if verdicts is None:
            print(f"{name}: FAIL, {reason}")
            status = 1
            continue
        caught = [run for run, passed, _ in verdicts if not passed]
        if caught:
            first = next(message for run, passed, message in verdicts if not passed)
            print(f"{name} ({CASES[name][0]}): caught by {', '.join(caught)}; {first}")
        else:
            print(f"{name} ({CASES[name][0]}): NOT CAUGHT, every run passed")
            status = 1
    print(("BAD FLAGS PASS: every planted fault fails a run" if status == 0 else "BAD FLAGS FAIL: see above")
          + f" ({len(chosen)} cases)")
    return status


if __name__ == "__main__":
    sys.exit(main())
