"""Planted faults in the SATURATED logic of the RTL.

Each case copies the RTL, changes one thing in the count, its strobe or its
register word, builds the bench
with Verilator and runs the bench runs that test the register. A case passes
when at least one run fails; a case that every run passes is a hole in the
tests. The unchanged copy runs first and must pass every run, so that a
failure of a case comes from its fault and not from the build.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

RUNS = [
    ["+test=saturation", "+seed=11"],
    ["+test=saturation_resets", "+seed=12"],
    ["+test=ready", "+seed=4"],
    ["+test=registers", "+seed=8"],
]

STROBE = "clamp_6 <= valid_5 && (in_range_5 ? top_quotient_5 && increment_5 : !rounds_to_minimum_5);"
COUNT = "      saturated <= saturated + 17'd1;"
WORD = "      SATURATED_WORD: read_value = {15'd0, saturated};"

# name: (what the fault does, [(file, text, replacement)])
CASES = {
    "minimum_counted": ("every quotient below the range counted, the one that rounds to -32,768 too",
                        [("dmas_finalize.sv", STROBE, "clamp_6 <= valid_5 && (in_range_5 ? top_quotient_5 && increment_5 : 1'b1);")]),
    "upper_bound_counted": ("a quotient of exactly 32,767 counted",
                            [("dmas_finalize.sv", STROBE, "clamp_6 <= valid_5 && (in_range_5 ? top_quotient_5 : !rounds_to_minimum_5);")]),
    "truncated": ("the count taken on the shifted value before rounding",
                  [("dmas_finalize.sv", STROBE, "clamp_6 <= valid_5 && !in_range_5;")]),
    "start_kept": ("no clear at the frame start",
                   [("dmas_sequencer.sv", "    else if (frame_start)\n      saturated <= 17'd0;\n    else if (clamp)", "    else if (clamp)")]),
    "reset_lost": ("the count without its reset",
                   [("dmas_sequencer.sv", "  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      saturated <= 17'd0;\n    else if (frame_start)",
                     "  always_ff @(posedge clk)\n    if (frame_start)")]),
    "sixteen_bits": ("bit 16 dropped", [("dmas_sequencer.sv", COUNT, "      saturated <= {1'b0, 16'(saturated + 17'd1)};")]),
    "double_count": ("a wrong increment", [("dmas_sequencer.sv", COUNT, "      saturated <= saturated + (saturated[0] ? 17'd1 : 17'd2);")]),
    "write_accepted": ("a write to 0x18 answered OKAY",
                       [("dmas_regs.sv", "      FRAME_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;\n",
                         "      FRAME_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;\n      SATURATED_WORD: write_in_range = 1'b1;\n")]),
    "alias_1c": ("0x1C reading the count", [("dmas_regs.sv", WORD, "      SATURATED_WORD, 6'h07: read_value = {15'd0, saturated};")]),
    "held_while_busy": ("the count frozen while BUSY",
                        [("dmas_regs.sv", WORD, "      SATURATED_WORD: read_value = {15'd0, saturated_held};"),
                         ("dmas_regs.sv", "  // READ CHANNEL\n",
                          "  // READ CHANNEL\n  logic [16:0] saturated_held;\n  always_ff @(posedge s_axil_aclk)\n    if (!busy)\n      saturated_held <= saturated;\n\n")]),
}


def kit_models():
    sram = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [sram / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
            sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            Path("tests/own_clock_gate.v")]


def build_and_run(name, edits, sources, work):
    """Returns (name, [verdict of each run]) or (name, None, reason)."""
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
    parser.add_argument("--sources", default=".", help="a folder with rtl/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", action="append", help="run only these cases; 'unchanged' runs a copy without a fault as a case")
    arguments = parser.parse_args()
    sources = Path(arguments.sources)
    work = Path(arguments.work).resolve()
    missing = [str(path) for path in [sources / "rtl", sources / "tb" / "daisy_dmas_tb.sv", *kit_models()] if not path.exists()]
    if missing:
        print(f"BAD RTL FAIL: missing {', '.join(missing)}")
        return 1
    if shutil.which("verilator") is None:
        print("BAD RTL FAIL: verilator not found")
        return 1
    cases = dict(CASES)
    cases["unchanged"] = ("no fault", [])
    chosen = arguments.case or list(CASES)
    unknown = [name for name in chosen if name not in cases]
    if unknown:
        print(f"BAD RTL FAIL: unknown case {', '.join(unknown)}")
        return 1
    jobs = ["control"] + chosen
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(build_and_run, name, [] if name == "control" else cases[name][1], sources, work) for name in jobs]
        for future in futures:
            name, verdicts, reason = future.result()
            results[name] = (verdicts, reason)

    status = 0
    verdicts, reason = results["control"]
    if verdicts is None or not all(passed for _, passed, _ in verdicts):
        print(f"BAD RTL FAIL: the copy without a fault does not pass every run: {reason or verdicts}")
        return 1
    print("control, no fault: " + ", ".join(f"{run} PASS" for run, _, _ in verdicts))
    for name in chosen:
        verdicts, reason = results[name]
        if verdicts is None:
            print(f"{name}: FAIL, {reason}")
            status = 1
            continue
        caught = [run for run, passed, _ in verdicts if not passed]
        first = next(message for run, passed, message in verdicts if not passed) if caught else ""
        if caught:
            print(f"{name} ({cases[name][0]}): caught by {', '.join(caught)}; {first}")
        else:
            print(f"{name} ({cases[name][0]}): NOT CAUGHT, every run passed")
            status = 1
    print(("BAD RTL PASS: every planted fault fails a run" if status == 0 else "BAD RTL FAIL: see above")
          + f" ({len(chosen)} cases)")
    return status


if __name__ == "__main__":
    sys.exit(main())
