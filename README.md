# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.2, the ECO layout of the record run of commit 0b5e41c (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps. The ECO's new cells sit just above the bottom row of banks, at x 775 to 967 um, beside the register file.

## Status

**Release 1.2 is commit 2fcba28**, and it is **signed off**: `make signoff RELEASE=1` from a clean checkout gave SIGNOFF PASS with `--release` for the base and for the ECO, every figure equal to the record, and every project check passing (runs/release_1_2.rst). It adds one read-only register, `SATURATED` at 0x18: the number of pixels of the current frame, or of the last frame once `BUSY` is clear, whose rounded quotient in finalize lay outside the 16-bit range (Daisy-DMAS interface, Registers). It is built as a functional ECO on release 1.1's routed layout, by the ECO rule of the statement of work: release 1.1's RTL, testbench and scripts are unchanged and still rebuild its database, the RTL, model and testbench changes are patches in eco/ that make applies to a copy, and `make eco` makes the change on the base's final database by script (runs/eco_saturation.rst). The ECO has its own sign-off configuration, signoff/daisy_dmas_eco.toml, with the same limits, a frozen table and its own targets.

The release 1.2 layout comes from the scripts of commit 0b5e41c. Two clean clones of that commit, each with an empty build folder, built the base and the ECO and wrote the same base final DEF (release 1.1's, `dbcd6e1c...`), and the same ECO final DEF (`1c1d80af...`), GDS and hand-off set (runs/release_1_2.rst lists their sha256). In one of them `make signoff RECORD=1` gave SIGNOFF PASS on both configurations and wrote runs/signoff.csv; the base's rows came out as recorded before. Commit fbe4fd6 then changed only the order in which the ECO's timing round and its correlation script read the SDC and the extraction; the timing round still repairs nothing and the working build's final DEF and GDS stayed the same. Every project check of the record run passed on the ECO layout (scan shift simulation of 8 chains in 788 shifts, four-state, lane latency, idle power, stage balance, clock report with every B_CLK ahead of its read registers, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame on the patched RTL, the clone record), and the second clone's hand-off set is the first's, file for file. The release run of 2fcba28 wrote the same base and ECO DEFs, ECO GDS and hand-off set again, a third time.

**Release 1.1 is commit 41929e9**, and it is **signed off**: `make signoff RELEASE=1` from a clean checkout gave SIGNOFF PASS with every figure equal to the record and every project check passing (runs/release_1_1.rst). Its layout is the base of release 1.2. Release 1.0 is commit 4cd99f8 (runs/release_1_0.rst). The pending list is empty.

Release 1.2 figures (sign-off of the ECO configuration and the project's own checks on the ECO layout, from the release run of 2fcba28, equal to the record run of 0b5e41c), with release 1.1's beside those that moved:

| figure | limit or target | release 1.2 | release 1.1 |
|---|---|---|---|
| setup, func, slow corner | at least +0.946 ns kept | +1.126 ns | +1.131 ns |
| hold, fast corner | at least +0.05 ns | +0.062 ns | +0.063 ns |
| hold between the clocks, fast, clk to s_axil_aclk / s_axil_aclk to clk | at least +0.188 / +0.287 ns | +0.290 / +0.415 ns | +0.283 / +0.405 ns |
| clk register skew, slow corner | at most 0.5 ns | 0.448 ns | 0.406 ns |
| s_axil_aclk insertion against clk's, slow | within 0.3 ns | +0.102 ns | +0.089 ns |
| port skew (sign-off's figure, the larger of the two clocks') | 0.5 ns clk, 0.6 ns s_axil_aclk | 0.374 ns | 0.366 ns |
| stage balance | at most 1.5 ns | 0.970 ns | 0.973 ns |
| lane latency | 9 in every lane | 9 in every lane | 9 |
| idle power ratio, typical | at most 15% | 6.26% (estimate) | 6.22% |
| static IR drop | 2% per rail | 0.040% | 0.040% |
| tile time | at most 88,500 cycles | 88,064 | 88,064 |
| scan shift simulation | every chain at its length | 8 chains, 788 shifts | 8 chains, 771 shifts |
| cells added, removed, resized, moved | added at most 710, none moved | 434, 200, 0, 0 | |
| nets rerouted | | 1,097 | |
| standard-cell area | | 565,919 um2 | 562,426 um2 |
| power, func, typical workload | | 63.49 mW | 63.47 mW |
| mutants, all / control | 85% / 70% | 90.0% / 90.0% | 90.0% / 85.0% |
| coverage, lines / branches | 90% | 100% / 99.45% | 99.77% / 99.16% |
| DRC, LVS, antennas, equiv, rtl, frozen | clean | clean | clean |
| timing correlation, flow against sign-off, 8 worst paths | within 50 ps | 0.0 ps at most | |

Release 1.1's port skew row in its records named clk and the 0.5 ns limit. The figure is sign-off's largest over both clocks, and from release 1.1 on it is s_axil_aclk's, whose limit is 0.6 ns; clk's own port skew was 0.187 ns (runs/eco_saturation.rst, Release 1.1 loose ends).

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL, the testbench with ten runs passing bit-exact on the RTL and on both netlists and the 512-tile frame on the RTL, the constraints of both modes, the fixed outline, power grid, placement with the clone record, scan stitching, the clock tree, routing, repair, fill and GDS, a layout and hand-off set that repeat byte for byte from one commit's clean builds, and the whole sign-off of release 1.1 from a clean checkout with its record. For release 1.2: the RTL, model and testbench patches with two new bench runs, the patched bench, coverage and mutants in CI, the ECO stages, the ECO layout with its record, built the same three times from clean clones, the timing correlation, the planted faults of the final RTL, and the release run.

Open: the flow's base stages still read one nominal extraction at every corner (the ECO's timing round reads sign-off's scaling); no RTL clock enable in the sequencer; the Liberty views carry no on-chip variation; the `.odb` databases of two builds differ from global routing on, while their DEFs are the same. The copied cone of the read multiplexer replaces the base's (200 base cells removed, listed in the frozen table), as the cone copy of a functional ECO does. The ECO's first detailed routing takes 35 iterations and 100 to 110 minutes, with one thread busy for most of it, in the crowded band above bank 1 where the register file and every new cell sit.

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants`, the patched copy of the sources (`make eco-src`) with `signoff run signoff/daisy_dmas_eco.toml --only design,bench,coverage,mutants` on it, the 512-tile frame on the RTL (`make frame-bench`), the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), and the early sign-off run on the placed database. It took 8.2 minutes from an empty build folder in a clean clone with an empty HOME, on six cores (commit 0e3f6c9).

`make eco` builds the release 1.2 layout in `build/eco/` from the base's final database: the patched copy and its synthesis (`make eco-src`, `make eco-synth`), the patch analysis (`flow/eco_netlist.py`), the netlist change, sweep, scan restitching, placement and electrical repair with every base cell locked (`flow/eco_place.tcl`), the incremental routing (`flow/eco_route.tcl`), a timing round on sign-off's capacitance scaling (`flow/eco_timing.tcl`) with a reroute where it repaired anything, and the base's fill and GDS scripts. `make signoff` builds the base and the ECO, runs `signoff run` on both configurations, then the project's own checks on the ECO layout (scan shift simulation, four-state simulation, lane latency, idle power at three corners, stage balance and clock report, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame on the patched RTL, the clone record) and closes with their table and the hand-off files with their sizes and sha256 in `build/eco/reports/own_checks.txt`. `make signoff RECORD=1` also writes both runs' figures to runs/signoff.csv, and `RELEASE=1` holds both to the sign-off command's release bars. `make eco-correlation` times the ECO sign-off run's worst paths again with the flow (runs/eco_saturation.rst, Timing correlation). Every stage writes a database and reruns only when the content of its inputs changes.

Other targets: `make timing` (the flow to detailed placement and its timing report), `make route` (the back end to `build/flow/final.odb`, `final.gds` and the per-corner timing, flow/backend.mk), `make handoff` (the hand-off set in `build/flow/handoff/`, doc/integration.rst), `make clock-report` (and its bad inputs, `make clock-report-cases`), `make stage-balance`, `make grid-picture`, `make placed-picture`, and the bad-input cases of the own checks (`make own-cases`, `make handoff-cases`, `make frame-cases`, `make scan-sim-cases`), and `make eco-bad-rtl`, ten planted faults in the patched RTL that must each fail a bench run (Verification, Release 1.2 bench).

## Contents

| path | content |
|---|---|
| doc/spec.rst | the specification: function, processing order, pipeline, clocks and clock tree, resets, floorplan and budgets |
| doc/interface.rst | ports, registers and handshakes, with the outcome of colliding requests and the pixel latency |
| doc/integration.rst | the hand-off set, pins, supply, clock insertion, resets, scan chains, exceptions and power for the chip |
| doc/design_review.rst | the review findings with their fixes and covering tests |
| doc/verification.rst | the bench runs, coverage and the surviving mutants |
| model/ | the Python reference model |
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| eco/ | the release 1.2 patches of the RTL, model and testbench, the registers whose inputs the patch changes, and the ECO's design file for sign-off |
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | the Yosys and OpenROAD scripts, one a stage, the ECO's stages, the hand-off views and the flow's checks |
| signoff/ | the sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| runs/ | the table of runs (runs.csv), the records of the runs that decided something, and the sign-off record (signoff.csv) |
| tests/ | the model's tests and the cases of the project's own checks |
