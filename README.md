# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.3, from the record build of commit 9dfea02 (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps.

## Status

**Release 1.3 is commit 461b6fd**, and it is **signed off**: `make signoff RELEASE=1` from a clean checkout of that commit gave SIGNOFF PASS with `--release` (30 passed, every figure equal to the record) on a layout whose final DEF and hand-off set are the record build's, and the project's own checks passed on it (runs/release_1_3.rst). It has release 1.2's function bit for bit, the `SATURATED` register included, now in the RTL itself, on a new full-layer layout. That layout carries 748 spare cells and 203 ties in 36 groups, so that the next change of the function can be made in the metal layers alone, and it keeps release 1.2's outline, ports, pins and pin order, which sign-off's frozen check holds against release 1.2's layout (runs/spare_base.rst). Its record run, `make signoff RECORD=1` on a build of commit 9dfea02, gave SIGNOFF PASS, every project check passing, and wrote runs/signoff.csv. A clean build of commit 0180940, whose flow is the same, wrote the same final DEF and hand-off set, file for file (runs/release_1_3.rst). The pending list is empty.

Earlier releases, each rebuilt by `make signoff RELEASE=1` in a clean checkout of its own commit:

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 4cd99f8 | the first signed-off layout | runs/release_1_0.rst |
| 1.1 | 41929e9 | power and area recovery on a new layout | runs/release_1_1.rst |
| 1.2 | 2fcba28 | `SATURATED` added to release 1.1's layout as a functional ECO; its make signoff builds release 1.1's base and then the ECO | runs/release_1_2.rst |

Release 1.3 figures (sign-off and the project's own checks on the layout of the record run of 9dfea02, which the release run of 461b6fd rebuilt to the same DEF and gave the same sign-off figures), with release 1.2's beside those that moved:

| figure | limit or target | release 1.3 | release 1.2 |
|---|---|---|---|
| setup, func, slow corner | at least +0.946 ns kept | +1.291 ns | +1.126 ns |
| hold, fast corner | at least +0.05 ns | +0.060 ns | +0.062 ns |
| hold between the clocks, fast, clk to s_axil_aclk / s_axil_aclk to clk | at least +0.188 / +0.287 ns | +0.257 / +0.383 ns | +0.290 / +0.415 ns |
| clk register skew, slow corner | at most 0.5 ns (aim 0.36 ns) | 0.455 ns | 0.448 ns |
| s_axil_aclk insertion against clk's, slow | within 0.3 ns | +0.170 ns | +0.102 ns |
| port skew (sign-off's figure, the larger of the two clocks') | 0.5 ns clk, 0.6 ns s_axil_aclk | 0.176 ns (clk; s_axil_aclk 0.066 ns) | 0.374 ns (s_axil_aclk) |
| stage balance | at most 1.5 ns (aim 0.7 ns) | 1.384 ns | 0.970 ns |
| lane latency | 9 in every lane | 9 in every lane | |
| idle power ratio, typical | at most 15% | 6.45% (estimate) | 6.26% |
| static IR drop | 2% per rail | 0.046% | 0.040% |
| tile time | at most 88,500 cycles | 88,064 | |
| scan shift simulation | every chain at its length | 8 chains, 774 shifts | 8 chains, 788 shifts |
| spare cells | | 748 and 203 ties in 36 groups, 2.75% of the placed standard cells, 15,197 um2 | none |
| standard-cell area, spares aside | within 2% of release 1.2's | 566,900 um2 (582,098 with the spares, +0.17% without) | 565,919 um2 |
| power, func, typical workload | within 2% of release 1.2's | 63.36 mW (-0.2%) | 63.49 mW |
| mutants, all / control | 85% / 70% | 86.7% / 90.0% | 90.0% / 90.0% |
| coverage, lines / branches | 90% | 100% / 99.45% | 100% / 99.45% |
| DRC, LVS, antennas, equiv, rtl, frozen (release 1.2's outline, ports, pins and pin order) | clean | clean | clean |
| timing correlation, flow against sign-off, 8 worst paths of each check and mode | within 50 ps | 0.0 ps at most | 0.0 ps at most |

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL with the clamped-pixel count, the testbench with twelve runs passing bit-exact on the RTL and on both netlists and the 512-tile frame on the RTL, the constraints of both modes, the fixed outline and release 1.2's pins, power grid, placement with a lower density over the register file, the clone record, scan stitching, the clock tree balanced from both clock ports, the spare cells with their check, routing, repair by corner with the correlation table, the open-net stage, fill and GDS, the scratch trial of a spare flop connected by metal alone, a layout and hand-off set that repeat byte for byte from one commit's clean builds, and the whole sign-off from a clean checkout with its record.

Open:

- The clk register skew is 0.455 ns against the aim of 0.36 ns, and s_axil_aclk's insertion lies +0.170 ns from clk's (release 1.2: +0.102 ns). The tree stage ends at 0.131 ns on placement estimates, and routing adds the rest, because long clock nets come out faster than estimated (runs/tree_balance.rst, What is left). Three attempts were made (runs/spare_base.rst, Clock tree).
- The stage balance is 1.384 ns against the aim of 0.7 ns. Buffering the long data nets made E3-E4, release 1.2's latest stage, the earliest, and E7-E8 is now set by its logic depth (runs/spare_base.rst, Stage balance). Two attempts were made.
- The spares are 2.75% of the placed standard cells, above the 1.5 to 2% aimed at, because the 250 um reach over the channel takes 32 lattice groups.
- The frozen start holds release 1.2's rows and SRAM macros as well as its die and pins, since sign-off refuses a start without cells (`start.v holds no cell`) and takes the core outline from the rows.
- One spare tie net was routed so that three of its pins joined the tie only through another pin's shape, which LVS accepts and the extraction does not. The open-net stage moves such pins to a new tie of the group, and the cause in the router was not traced.
- The Liberty views carry no on-chip variation, and the `.odb` databases of two builds differ from global routing on while their DEFs are the same (as in earlier releases).
- The tie cells that scan stitching deletes were left as recorded.
- No RTL clock enable in the sequencer.
- The sign-off command proves surviving mutants equivalent under a CPU-time limit, which its patience setting does not lengthen. The proof of one equivalent mutant was cut off in four whole runs on a loaded machine and in the first release run on 8 cores, each then failing the 85% bar at 25 of 30. The release run that passed gave the command 4 cores (`SIGNOFF_JOBS=4` on its command line), which is make signoff's default since.

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), the 512-tile frame on the RTL (`make frame-bench`), and the early sign-off run on the placed database. It took 10.9 minutes from an empty build folder in a clean clone with an empty HOME, on four cores (commit 92e3b35).

`make signoff` builds the layout from a clean checkout (`make route`), runs `signoff run signoff/daisy_dmas.toml`, whose frozen table holds the outline, ports, pins and pin order to release 1.2's (signoff/release_1_2_floorplan.def, written by `flow/frozen_floorplan.py`), then the project's own checks on the final layout (scan shift simulation, four-state simulation, lane latency, idle power at three corners, stage balance, clock report, the correlation table, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame, the clone record), and closes with their table and the hand-off files with their sizes and sha256 in `build/flow/reports/own_checks.txt`. `make signoff RECORD=1` also writes the run's figures to runs/signoff.csv, and `RELEASE=1` holds the run to the sign-off command's release bars. Every stage writes a database and reruns only when the content of its inputs changes.

Other targets: `make timing` (the flow to detailed placement and its timing report), `make route` (the back end to `build/flow/final.odb`, `final.gds` and the per-corner timing, with the spare check of every stage after the insertion, flow/backend.mk), `make handoff` (the hand-off set in `build/flow/handoff/`, doc/integration.rst), `make correlation` (sign-off's eight worst paths of each mode timed again in the repair sessions' own session), `make band-congestion` (the register file band's global-routing usage), `make spare-trial` (the scratch trial, outside make signoff), `make clock-report`, `make stage-balance`, `make grid-picture`, `make placed-picture`, `make bad-rtl` (ten planted faults in the `SATURATED` logic, each of which must fail a bench run), and the bad-input cases of the project's checks (`make own-cases`, `make handoff-cases`, `make frame-cases`, `make scan-sim-cases`, `make clock-report-cases`, `make correlation-cases`, `make spare-check-cases`, `make open-nets-cases`).

## Contents

| path | content |
|---|---|
| doc/spec.rst | the specification: function, processing order, pipeline, clocks and clock tree, resets, floorplan, spare cells and budgets |
| doc/interface.rst | ports, registers and handshakes, with the outcome of colliding requests and the pixel latency |
| doc/integration.rst | the hand-off set, pins, supply, clock insertion, resets, scan chains, exceptions and power for the chip |
| doc/design_review.rst | the review findings with their fixes and covering tests |
| doc/verification.rst | the bench runs, coverage, the surviving mutants and the planted faults |
| model/ | the Python reference model |
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | the Yosys and OpenROAD scripts, one a stage, the hand-off views and the flow's checks |
| signoff/ | the sign-off configuration with its frozen start, the scratch trial's configuration, the locked limits and the pending list |
| runs/ | the table of runs (runs.csv), the records of the runs that decided something, the spare group table and the sign-off record (signoff.csv) |
| tests/ | the model's tests, the planted faults and the cases of the project's own checks |
