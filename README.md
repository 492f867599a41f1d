# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of the seventh whole sign-off run (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps.

## Status

**Release 1.0 is commit 4cd99f8**, and the design is **signed off**. `make signoff RELEASE=1` from a clean checkout of that commit rebuilt the layout from synthesis to GDS, and `signoff run signoff/daisy_dmas.toml --release` gave SIGNOFF PASS in both modes at every corner, with every figure equal to the record and every project check passing, the hand-off set included (runs/release_1_0.rst). Its final DEF is that of the seventh run, `make signoff RECORD=1` from a clean checkout of commit 3831441, which wrote the record (runs/signoff_seventh.rst), and a second clean build of 3831441 wrote the same DEF again (runs/repeatability.rst). The RTL is frozen at commit ffebc6f (runs/rtl_freeze.rst). The figures below come from the seventh run, which the release run repeated exactly, unless a row names another. The pending list is empty.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, slow corner | no negative slack at 10 ns | +0.946 ns | runs/signoff_seventh.rst |
| setup, shift, slow corner | no negative slack at 40 ns | +4.280 ns | runs/signoff_seventh.rst |
| hold, every mode and corner | no negative slack | +0.166 ns slow, +0.100 ns typical, +0.053 ns fast | runs/signoff_seventh.rst |
| port skew, clk | 0.5 ns | 0.165 ns | runs/signoff_seventh.rst |
| clk register skew, slow corner | 0.5 ns (closure goal) | 0.358 ns, insertion 3.194 to 3.552 ns | runs/clock_tree.rst |
| s_axil_aclk insertion against clk's | within 0.3 ns | +0.111 ns slow, +0.034 ns fast | runs/clock_tree.rst |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | runs/signoff_seventh.rst |
| antenna | no violation | no violation | runs/signoff_seventh.rst |
| tile time, 4,096 signals, six lanes | at most 88,500 cycles | 88,064 cycles | bench `test=workload`, runs/signoff_seventh.rst |
| frame at the tile limit | 512 tiles, last TUSER 65,535 with TLAST | bit-exact on the RTL | `make frame-bench`, runs/signoff_seventh.rst |
| lane latency | 9 cycles, equal in every lane | 9 in every lane, by the RTL assertion on every bench run and by `make lane-latency` on the final database | runs/signoff_seventh.rst |
| stage balance after the bank read | spread at most 1.5 ns | 0.653 ns on the final layout, propagated clocks and extracted wires | runs/signoff_seventh.rst |
| idle power ratio | at most 15% | 6.03% typical (1.872 mW idle against 31.039 mW busy), 5.95% slow, 6.08% fast, estimates from the bench's zero-delay activity | runs/signoff_seventh.rst |
| static IR drop | 2% per rail | 0.039% (0.473 mV) | runs/signoff_seventh.rst |
| DRC, LVS | clean | clean | runs/signoff_seventh.rst |
| utilization and outline | 54% at 1.25:1 | 54.0%, die 2,301.60 x 1,855.98 um (4.272 mm2) | runs/rtl_freeze.rst |
| cells | about 30,000 planned, 60,000 ceiling | 18,746 after synthesis, 31,537 placed with ties, buffers, clones and hold cells | runs/signoff_seventh.rst |
| coverage | 90% lines and branches | 99.77% lines, 99.16% branches | runs/signoff_seventh.rst |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 85.0% | runs/signoff_seventh.rst |

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL, the testbench with ten runs passing bit-exact on the RTL and on both netlists and the 512-tile frame on the RTL, the pixel latency with the first frame after a reset (Daisy-DMAS interface, Pixel stream), the constraints of both modes, floorplan, power grid, placement with the clone record (runs/clone_record.txt), scan stitching (seven chains on clk, one on s_axil_aclk) and its shift simulation, the balanced clock tree (runs/clock_tree.rst), routing, the routed repair, fill and GDS, a layout that repeats from one commit to the next (runs/repeatability.rst), the hand-off set built and read back by `make signoff`, the whole sign-off from a clean checkout with its record (runs/signoff.csv), and CI.

Open: the worst setup path is the recovery check of the core reset, which reaches its 402 reset pins through a fanout tree of small buffers (+0.946 ns at the slow corner). The clock network's power is unchanged by the new tree (12.17 mW), because its delay buffers take back what the shorter tree saves. The Liberty views carry no on-chip variation (doc/integration.rst).

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants`, the 512-tile frame on the RTL (`make frame-bench`), the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), and the early sign-off run on the placed database. It took under five minutes from an empty build folder in a clean clone with an empty HOME (commit 4cd99f8).

`make signoff` rebuilds the layout from synthesis to GDS, runs `signoff run signoff/daisy_dmas.toml` on it, then the project's own checks (scan shift simulation, four-state simulation, lane latency, idle power at three corners, stage balance and clock report on the final layout, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame, the clone record) and closes with their table and the hand-off files with their sizes and sha256 in `build/flow/reports/own_checks.txt`. From a clean checkout the release run took 62 minutes with eight threads for detailed routing and four for the other stages (runs/release_1_0.rst). `make signoff RECORD=1` also writes the run's figures to runs/signoff.csv, and `RELEASE=1` holds the run to the sign-off command's release bars. Every stage writes a database under `build/flow/` and reruns only when the content of its inputs changes.

Other targets: `make timing` (the flow to detailed placement and its timing report), `make route` (the back end to `build/flow/final.odb`, `final.gds` and the per-corner timing, flow/backend.mk), `make handoff` (the hand-off set in `build/flow/handoff/`, doc/integration.rst), `make clock-report` (and its bad inputs, `make clock-report-cases`), `make stage-balance`, `make grid-picture`, `make placed-picture`, and the bad-input cases of the own checks (`make own-cases`, `make handoff-cases`, `make frame-cases`, `make scan-sim-cases`).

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
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | the Yosys and OpenROAD scripts, one a stage, the hand-off views and the flow's checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs (runs.csv), the records of the runs that decided something, and the sign-off record (signoff.csv) |
| tests/ | the model's tests and the cases of the project's own checks |
