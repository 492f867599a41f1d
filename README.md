# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of the record run of commit 4533097 (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps.

## Status

**Release 1.1 is commit 41929e9**, and the design is **signed off**. `make signoff RELEASE=1` from a clean checkout of that commit rebuilt the layout from synthesis to GDS, and `signoff run signoff/daisy_dmas.toml --release` gave SIGNOFF PASS with every figure equal to the record and every project check passing, the hand-off set included, in 47 minutes (runs/release_1_1.rst). Release 1.1 recovers clock power and cell area on release 1.0's outline, pins, RTL and sign-off margins. Its layout is that of the record run, `make signoff RECORD=1` from a clean checkout of commit 4533097, which gave SIGNOFF PASS with every project check passing and wrote runs/signoff.csv. A second clean build of 4533097 wrote the same final DEF (sha256 `dbcd6e1c...`) and the same 16 hand-off files, byte for byte (runs/power_recovery.rst, Third whole run). The release run wrote that DEF and those files a third time. Release 1.0 is commit 4cd99f8 (runs/release_1_0.rst); it was last built in its own release run. The RTL is frozen at commit ffebc6f (runs/rtl_freeze.rst). The pending list is empty.

Release 1.1 targets, from the record run of 4533097 (power from the project's own table at the typical corner in the busy window of the workload run, an estimate; area from the final layout):

| figure | release 1.0 | release 1.1 | target |
|---|---|---|---|
| clock network, busy | 12.170 mW | 8.588 mW | at most 9.5 mW |
| standard cells, busy | 31.039 mW | 27.333 mW | at most 28.0 mW |
| standard-cell area | 614,650 um2 | 562,426 um2 | at most 570,000 um2 |
| core reset recovery, func, slow | +3.685 ns | +5.536 ns | at least +2.0 ns |
| hold between the clocks, fast, clk to s_axil_aclk / s_axil_aclk to clk | +0.188 / +0.287 ns | +0.283 / +0.405 ns | at least +0.188 / +0.287 ns |

The release 1.0 records named the core reset as the worst setup path at +0.946 ns. That path is the clock-gating check of a leaf gate's enable; the reset's recovery slack was +3.685 ns (runs/power_recovery.rst, Timing correlation).

Every other target, from the same run unless a row names another; where release 1.0's figure differs it stands in brackets:

| target | limit | measured | run |
|---|---|---|---|
| setup, func, slow corner | no negative slack at 10 ns | +1.131 ns (+0.946) | runs/signoff.csv |
| setup, shift, slow corner | no negative slack at 40 ns | +6.151 ns (+4.280) | sign-off |
| hold, every mode and corner | no negative slack | +0.109 ns slow (+0.166), +0.102 ns typical (+0.100), +0.063 ns fast (+0.053) | runs/signoff.csv |
| port skew, clk | 0.5 ns | 0.366 ns (0.165) | runs/power_recovery.rst |
| clk register skew, slow corner | 0.5 ns (closure goal) | 0.406 ns (0.358), insertion 3.339 to 3.745 ns | `make clock-report`, runs/power_recovery.rst |
| s_axil_aclk insertion against clk's | within 0.3 ns | +0.089 ns slow (+0.111), +0.025 ns fast (+0.034) | `make clock-report`, runs/power_recovery.rst |
| every bank's B_CLK ahead of its read registers | lead above 0 | 0.136 ns at least, fast corner | `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | sign-off |
| antenna | no violation | no violation | sign-off |
| tile time, 4,096 signals, six lanes | at most 88,500 cycles | 88,064 cycles | bench `test=workload` |
| frame at the tile limit | 512 tiles, last TUSER 65,535 with TLAST | bit-exact on the RTL | `make frame-bench` |
| lane latency | 9 cycles, equal in every lane | 9 in every lane, by the RTL assertion on every bench run and by `make lane-latency` on the final database | own checks |
| stage balance after the bank read | spread at most 1.5 ns | 0.973 ns (0.653) on the final layout, propagated clocks and extracted wires | own checks |
| idle power ratio | at most 15% | 6.22% typical (6.03%), 6.13% slow, 6.26% fast, estimates from the bench's zero-delay activity | own checks |
| static IR drop | 2% per rail | 0.040% (0.475 mV; 0.039%) | sign-off |
| DRC, LVS | clean | clean | sign-off |
| outline | fixed at release 1.0's | die 2,301.60 x 1,855.98 um, core 2,253.60 x 1,803.06 um, utilization 53.97% on the placed database and 55.14% on the final layout | floorplan check, sign-off |
| cells | about 30,000 planned, 60,000 ceiling | 18,746 after synthesis, 26,951 placed (31,537) | sign-off |
| coverage | 90% lines and branches | 99.77% lines, 99.16% branches | sign-off |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 85.0% | sign-off |

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL, the testbench with ten runs passing bit-exact on the RTL and on both netlists and the 512-tile frame on the RTL, the pixel latency with the first frame after a reset (Daisy-DMAS interface, Pixel stream), the constraints of both modes, the fixed outline and its check, power grid, placement with the clone record (runs/clone_record.txt), shared tie cells, planned reset trees, scan stitching (seven chains on clk, one on s_axil_aclk) and its shift simulation, the clock tree of fanout-8 clusters with its balancing (runs/clock_tree.rst, runs/power_recovery.rst), routing, the routed repair and the fast-corner hold stage, fill and GDS, a layout and hand-off set that repeat byte for byte from one commit's clean builds, the hand-off set built and read back by `make signoff`, the whole sign-off from a clean checkout with its record (runs/signoff.csv), and CI.

Open: the flow reads one nominal extraction at every corner, while sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the flow's final timing reads about 0.2 ns more setup slack and 0.02 ns more hold slack than sign-off (runs/power_recovery.rst, Timing correlation); the flow's repair margins cover the difference. No clock enable was added to the RTL; the sequencer's registers, clocked on 83.5% of the edges and loading a new value on 12.4%, are where one would pay next. The Liberty views carry no on-chip variation (doc/integration.rst). The `.odb` databases of two builds differ from global routing on, though no hand-off file holds or names them.

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants`, the 512-tile frame on the RTL (`make frame-bench`), the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), and the early sign-off run on the placed database. It took under four minutes from an empty build folder in a clean clone with an empty HOME (commit 41929e9).

`make signoff` rebuilds the layout from synthesis to GDS, runs `signoff run signoff/daisy_dmas.toml` on it, then the project's own checks (scan shift simulation, four-state simulation, lane latency, idle power at three corners, stage balance and clock report on the final layout, floorplan and scan check, the hand-off set with its read-back checks, the 512-tile frame, the clone record) and closes with their table and the hand-off files with their sizes and sha256 in `build/flow/reports/own_checks.txt`. From a clean checkout the release run of release 1.1 took 47 minutes with eight threads for detailed routing and four for the other stages (runs/release_1_1.rst). `make signoff RECORD=1` also writes the run's figures to runs/signoff.csv, and `RELEASE=1` holds the run to the sign-off command's release bars. Every stage writes a database under `build/flow/` and reruns only when the content of its inputs changes.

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
