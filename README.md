# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.4, from the working build of commit d88339e (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps. It is release 1.3's picture but for a few wires beside the register file.

## Status

**Release 1.4 is the layout of commit d88339e with the hand-off views of commit 0783865.** It is release 1.3's base layers with two sticky flags added to `STATUS` in the metal and via layers alone: `WRITE_ERROR` (bit 1), set by every write answered SLVERR, and `READ_ERROR` (bit 2), set by every read of an unmapped address, both cleared by a read of `STATUS` (doc/interface.rst, Registers). The change is a gate list of 16 of release 1.3's spare cells on named nets of its netlist (eco/error_flags.txt, eco/change_table.txt). `make signoff` builds release 1.3's base and judges it with signoff/daisy_dmas.toml, then makes the change on it and judges the result with signoff/daisy_dmas_eco.toml, then runs the project's own checks on the ECO layout. `make eco` stops unless the rebuilt base's final DEF has release 1.3's sha256 (`7c49f376...`, `BASE_DEF_SHA256` in flow/eco.mk), and sign-off's frozen check holds the ECO to that rebuilt base: every cell and its place, the fill, the pins, the outline and the layers above Metal5.

**Release 1.4 is not signed off.** The margins away from the change are missed (49.2 ps at the slow corner and 14.1 ps at the fast one, against 10 ps) and stand in signoff/pending with their figure and cause, so make signoff ends with "OPEN, not signed off". In `make signoff RELEASE=1` from a clean checkout of 0783865 (runs/release_1_4_views.rst) the base gave SIGNOFF PASS with `--release` (30 passed) and wrote release 1.3's DEF, the ECO stage wrote d88339e's ECO DEF and GDS, and every project check on the ECO layout passed but the margins away from the change. The ECO's sign-off in that run failed the mutant draw alone, with one proof cut off by the command's CPU-time limit (25 of 30 caught), and a second sign-off of the same build with `--release` gave SIGNOFF PASS (30 passed), so make signoff itself ended with FAIL. Its slow and fast Liberty views, hand-off SDCs, clock figures and stage balance read the extraction scaled as sign-off's (1.12 at the slow corner, 0.88 at the fast one).

The ECO's sign-off on the working build of d88339e (`signoff run signoff/daisy_dmas_eco.toml --record`) gave SIGNOFF PASS with 30 checks passing and wrote its rows of runs/signoff.csv; every project check on that layout passed but the margins away from the change (below). runs/eco_error_flags.rst records the change table, the routing, the flags' clock path, the sign-off and own checks, and the before-and-after table.

Earlier releases, each rebuilt by `make signoff RELEASE=1` in a clean checkout of its own commit:

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 4cd99f8 | the first signed-off layout | runs/release_1_0.rst |
| 1.1 | 41929e9 | power and area recovery on a new layout | runs/release_1_1.rst |
| 1.2 | 2fcba28 | `SATURATED` added to release 1.1's layout as a functional ECO; its make signoff builds release 1.1's base and then the ECO | runs/release_1_2.rst |
| 1.3 | 461b6fd | release 1.2's function on a new full-layer layout with 748 spare cells; its make signoff builds and judges that layout alone, and it is the base of release 1.4 | runs/release_1_3.rst, runs/spare_base.rst |
| 1.4 | d88339e | the layout of release 1.4, with views, clock figures and stage balance read at nominal extraction | runs/release_1_4.rst, runs/eco_error_flags.rst |

Release 1.4 figures (sign-off and the project's own checks on the release run of 0783865, sign-off's ECO figures from its second sign-off of that build), with release 1.3's beside those that moved. The clock figures and the stage balance read the extraction scaled as sign-off's, and release 1.3's column gives them on its layout, rebuilt by the working build of 0783865:

| figure | limit or target | release 1.4 | release 1.3 |
|---|---|---|---|
| setup, func, slow corner | at least +0.946 ns kept | +1.291 ns | |
| setup through the change, func, slow | at least +0.946 ns | +4.875 ns | |
| hold, fast corner, and through the change | at least +0.05 ns | +0.060 ns (the flags' read multiplexer into `s_axil_rdata[2]`) | +0.060 ns |
| hold between the clocks, fast, clk to s_axil_aclk / s_axil_aclk to clk | at least +0.188 / +0.287 ns | +0.233 / +0.413 ns | +0.238 / +0.405 ns |
| clk register skew, slow corner | as in release 1.3 (limit 0.5 ns) | 0.485 ns | 0.484 ns |
| s_axil_aclk insertion against clk's, slow | within 0.3 ns | +0.124 ns | +0.104 ns |
| port skew (sign-off), clk / s_axil_aclk | at most 0.5 / 0.6 ns | 0.176 / 0.565 ns | 0.176 / 0.066 ns |
| stage balance, slow corner | as in release 1.3 (limit 1.5 ns) | 1.432 ns | 1.433 ns |
| lane latency | 9 in every lane | 9 in every lane | |
| idle power ratio, typical | within 1% of release 1.3's (limit 15%) | 6.54% (estimate) | 6.45% |
| busy standard-cell power, typical | within 1% of release 1.3's | 26.96 mW (-1.0%, estimate) | 27.22 mW |
| static IR drop | within 1% of release 1.3's (limit 2% per rail) | 0.046% | |
| power, func, typical workload | | 63.37 mW | 63.36 mW |
| endpoints away from the change, slack against release 1.3's | within 10 ps | 49.2 ps slow, 14.1 ps fast (missed, 15 endpoints, in signoff/pending) | |
| tile time | at most 88,500 cycles | 88,064 | |
| scan shift simulation | every chain at its length | 8 chains, 774 shifts, chain 7 at 242 flops | chain 7 at 240 flops |
| cells added, removed, resized or moved; nets rerouted | none; | none; 42 | |
| spare cells used | | 16 of 748 | |
| mutants, all / control | 85% / 70% | 86.7% / 90.0% (83.3% in the release run's first ECO sign-off, one proof cut off) | |
| coverage, lines / branches | 90% | 100% / 99.46% | 100% / 99.45% |
| planted faults in the flags | each fails a run | 5 of 5 | |
| DRC, LVS, antennas, equiv (against the patched RTL's synthesis), rtl, frozen (release 1.3's cells, places, fill, pins, outline and layers above Metal5) | clean | clean | |
| timing correlation, flow against sign-off, 8 worst paths of each check and mode | within 50 ps | 0.0 ps at most | |

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL, the testbench with twelve runs passing bit-exact on the RTL and both netlists, the constraints of both modes, release 1.3's layout with its spare cells and its sign-off, the `STATUS` flags as patches to a copy of the RTL, model and bench with twelve bench runs passing on the patched RTL and both netlists, five planted faults in the flags, the metal-only change made from the spares by query with its change table, the flags' ungated clock, scan stitching and reset, routing of the changed nets alone, the ECO's sign-off with its frozen check, the check of the rebuilt base against release 1.3's DEF, and the slow and fast views, hand-off SDCs, clock figures and stage balance at sign-off's extraction scaling.

Open:

- Paths away from the change keep their slack within 10 ps of release 1.3's (signoff/pending), except 14 setup endpoints in lane 1 and the sequencer beside the change (11 to 49 ps lost, at 6.2 to 8.4 ns of slack) and one hold endpoint (14 ps gained), by coupling to the new wires and to the 5 neighbouring wires that the router moved (runs/eco_error_flags.rst, Margins away from the change).
- Every other wire was to be held. The router moved 5 neighbouring nets to reach the new pins, since holding them as special nets left 4 to 18 shorts at the spares' outputs in three rounds and the router crashed without its own pin access step.
- The flags hang on a spare `sg13g2_buf_4` on `net12172`, above the delay buffers that pad the handshake clusters, since no ungated cluster with room lay within a cluster's span. They are clocked 0.565 ns ahead of the mean of the other `s_axil_aclk` registers at the slow corner, which raises `s_axil_aclk`'s port skew from 0.066 to 0.565 ns (limit 0.6 ns) and takes a delay cell on the scan hop. A tap below the delay buffers, tried on a scratch build, clocked the flags with the others and gave +0.138 ns of hold through the change, but moved 228 endpoints away from the change by more than 10 ps, and was not taken.
- The idle ratio rose from 6.45% to 6.54% of the busy power (+1.4% of the figure), above the 1% aimed at, and the busy power fell by 1.0%.
- The flags keep their spare names, so the floorplan and scan check counts them among the skipped spares and not among the scan flops.
- From release 1.3, still open: the clk register skew (0.485 ns at sign-off's slow corner against the aim of 0.36 ns) and the stage balance (1.432 ns against 0.7 ns) (runs/spare_base.rst); the spares at 2.75% of the placed standard cells; the frozen start of the base holding release 1.2's rows and SRAM macros; a spare tie net routed through a pin's shape, moved by the open-net stage with the router's cause not traced; Liberty views without on-chip variation; `.odb` files that differ between builds whose DEFs are the same; the tie cells that scan stitching deletes; no RTL clock enable in the sequencer; and the sign-off command's mutant proofs under a CPU-time limit: make signoff and make test give the command 4 cores, yet the proof of `u_finalize.increment_5` stuck at 1 was cut off on 4 cores in the release run's first ECO sign-off and in three make test runs (25 of 30 caught, against 85%), and decided equivalent in the other runs (26 of 30). The item `all` of the mutant check of both configurations therefore stands in signoff/pending as a `tool:` row, so that a cut-off proof gives SIGNOFF OPEN instead of FAIL; no own check stands in for it, since an own proof of a mutant would repeat the command's check.

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants -j 4` (4 cores, as make signoff gives the mutant proofs), the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), the 512-tile frame on the RTL (`make frame-bench`), the patched copy's model tests and `signoff run signoff/daisy_dmas_eco.toml --only lock,design,bench` on it (`make eco-test`), the pending-list cases (`make pending-cases`), and the early sign-off run on the placed database. It took 15.9 minutes from an empty build folder in a clean clone with an empty HOME, on seven cores of an idle machine (commit eb948a5).

`make signoff` builds release 1.3's layout from a clean checkout (`make route`) and runs `signoff run signoff/daisy_dmas.toml`, whose frozen table holds the outline, ports, pins and pin order to release 1.2's (signoff/release_1_2_floorplan.def, written by `flow/frozen_floorplan.py`). It then makes the release 1.4 change on that layout (`make eco`: the check of the base's final DEF against release 1.3's sha256, the patched copy in `build/eco/src`, its synthesis for the equivalence check, the metal-only stage `flow/eco_flags.py`, fill, GDS and the spare check against the change table), runs `signoff run signoff/daisy_dmas_eco.toml`, whose frozen table holds release 1.3's cells, places, fill, pins, outline and the layers above Metal5, and runs the project's own checks on the ECO layout (scan shift simulation, four-state simulation, lane latency, idle power at three corners, stage balance, clock report, the correlation table, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame on the patched copy, the clone record, timing through the change and the margins away from it). It closes with their table and the hand-off files with their sizes and sha256 in `build/eco/reports/own_checks.txt`, and judges the table against signoff/pending (`flow/pending_rows.py`): a failing check without its row, or a row whose check passed, fails the run, and a run whose every failure has its row ends with "OPEN, not signed off". `make signoff RECORD=1` also writes the runs' figures to runs/signoff.csv, and `RELEASE=1` holds the runs to the sign-off command's release bars. Every stage writes a database and reruns only when the content of its inputs changes.

Other targets: `make timing` (the flow to detailed placement and its timing report), `make route` (the back end to `build/flow/final.odb`, `final.gds` and the per-corner timing, with the spare check of every stage after the insertion, flow/backend.mk), `make handoff` (the hand-off set in `build/flow/handoff/`, or of the ECO layout with `HANDOFF_BUILD=build/eco`, doc/integration.rst), `make correlation` (sign-off's eight worst paths of each mode timed again in the repair sessions' own session), `make band-congestion` (the register file band's global-routing usage), `make spare-trial` (the scratch trial, outside make signoff), `make clock-report`, `make stage-balance`, `make grid-picture`, `make placed-picture`, `make bad-rtl` (ten planted faults in the `SATURATED` logic, each of which must fail a bench run), `make eco-base` (the rebuilt base's final DEF against release 1.3's sha256), `make eco-timing` and `make eco-margins` (timing through the release 1.4 change and away from it), `make bad-flags` (five planted faults in the flags), `make spare-trial-layers` (the scratch trial's configuration with the routed layers listed, which must fail), and the bad-input cases of the project's checks (`make eco-cases`, `make own-cases`, `make handoff-cases`, `make frame-cases`, `make scan-sim-cases`, `make clock-report-cases`, `make correlation-cases`, `make spare-check-cases`, `make open-nets-cases`).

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
| eco/ | the release 1.4 change: the patches to the RTL, model and bench, the ECO's design file, the gate list and the change table that the stage writes |
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | the Yosys and OpenROAD scripts, one a stage, the hand-off views and the flow's checks |
| signoff/ | the sign-off configurations of the base and of the ECO, the base's frozen start, the scratch trial's configurations, the locked limits and the pending list |
| runs/ | the table of runs (runs.csv), the records of the runs that decided something, the spare group table and the sign-off record (signoff.csv) |
| tests/ | the model's tests, the planted faults and the cases of the project's own checks |
