# Daisy-DMAS

Daisy-DMAS is the delay-multiply-and-sum imaging engine of a phased-array ultrasonic flaw-detector SoC. It forms each pixel of a total-focusing image over the 4,096 A-scans of a 64-element full-matrix capture, using signed roots and magnitudes instead of pairwise products, then scales the result, filters it along depth and streams it out. The block is one flat hard macro on IHP SG13G2 with six lanes, six two-port gather banks and one accumulator SRAM, closed at 100 MHz at the slow corner.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of the fifth whole sign-off run (written by the GDS stage, `flow/11_gds.py`): the six banks in two rows with their pins facing the channel, the accumulator SRAM in the east half of the channel, the standard cells between the rows, and the TopMetal1 straps over the gaps.

## Status

The design is **signed off**. The RTL is frozen at commit ffebc6f (runs/rtl_freeze.rst). `make signoff` from a clean checkout of commit 8a7d1b3 rebuilt the layout from synthesis to GDS, and `signoff run signoff/daisy_dmas.toml` gave SIGNOFF PASS in both modes at every corner, with every project check passing (runs/signoff_fifth.rst). A second run from a clean checkout of ff4fa6b, compared with that run's record, passed again with the same figures (runs/signoff_sixth.rst). Figures below come from the fifth run unless a row names another, and the pending list is empty.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, slow corner | no negative slack at 10 ns | +1.039 ns | runs/signoff_fifth.rst |
| setup, shift, slow corner | no negative slack at 40 ns | +4.005 ns | runs/signoff_fifth.rst |
| hold, every mode and corner | no negative slack | +0.149 ns slow, +0.029 ns fast | runs/signoff_fifth.rst |
| port skew, clk | 0.5 ns | 0.444 ns | runs/signoff_fifth.rst |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | runs/signoff_fifth.rst |
| antenna | no violation | no violation | runs/signoff_fifth.rst |
| tile time, 4,096 signals, six lanes | at most 88,500 cycles | 88,064 cycles | bench `test=workload`, runs/signoff_fifth.rst |
| lane latency | 9 cycles, equal in every lane | 9 in every lane, by the RTL assertion on every bench run and by `make lane-latency` on the final database | runs/signoff_fifth.rst |
| stage balance after the bank read | spread at most 1.5 ns | 0.998 ns on the final layout, propagated clocks and extracted wires | runs/signoff_fifth.rst |
| idle power ratio | at most 15% | 8.84% (2.368 mW idle against 26.798 mW busy), an estimate at the typical corner from the bench's zero-delay activity | runs/signoff_fifth.rst |
| static IR drop | 2% per rail | 0.051% (0.61 mV on VSS) | runs/signoff_fifth.rst |
| DRC, LVS | clean | clean | runs/signoff_fifth.rst |
| utilization and outline | 54% at 1.25:1 | 54.0%, die 2,301.60 x 1,855.98 um (4.272 mm2) | runs/rtl_freeze.rst |
| cells | about 30,000 planned, 60,000 ceiling | 18,746 after synthesis, 31,906 placed with ties, buffers, clones and hold cells | runs/signoff_fifth.rst |
| coverage | 90% lines and branches | 99.77% lines, 99.16% branches | runs/signoff_fifth.rst |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 85.0% | runs/signoff_fifth.rst |

Closed: the specification, interface and integration notes and the review table, the reference model and its tests, the full-size RTL, the testbench with ten runs passing bit-exact on the RTL and on both netlists, the constraints of both modes, floorplan, power grid, placement with the clone record (runs/clone_record.txt), scan stitching (seven chains on clk, one on s_axil_aclk) and its shift simulation, clock trees, routing, the routed repair, fill and GDS, the hand-off views, the whole sign-off from a clean checkout with its record (runs/signoff.csv), and CI.

Open: the hand-off views are built by `make views` outside `make signoff`, and the Liberty views carry no on-chip variation and no shift mode (doc/integration.rst). The first frame after a reset leaves its first pixel one cycle later than later frames do, which no interface rule fixes.

## Using the repository

The project needs the installed tools OpenROAD, Yosys (with its built-in read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges the block. Only its verdict SIGNOFF PASS means signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, `signoff run signoff/daisy_dmas.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro, supply and floorplan checks (`make ci-flow`), the checks on their bad inputs (`make flow-cases`), and the early sign-off run on the placed database. It takes about six minutes from an empty build folder.

Other targets: `make timing` (the flow to detailed placement and its timing report), `make stage-balance`, `make placed-picture`, `make route` (the back end to `build/flow/final.odb`, `final.gds` and the per-corner timing, flow/backend.mk), `make views` (the hand-off views: LEF, Liberty at three corners, netlist, SPEF and SDC, described in doc/integration.rst), `make grid-picture` (the power grid of the final GDS), and `make signoff`, which rebuilds the layout, runs the whole sign-off and the project's own checks (scan shift simulation, four-state simulation, lane latency, idle power, stage balance on the final layout, clock report, floorplan and scan check, clone record) and closes with their table in `build/flow/reports/own_checks.txt`. From a clean checkout it took 105 minutes with eight threads for detailed routing and four for the other stages (runs/signoff_fourth.rst). `make signoff RECORD=1` also writes the run's figures to runs/signoff.csv. Every stage writes a database under `build/flow/` and reruns only when the content of its inputs changes.

## Contents

| path | content |
|---|---|
| doc/spec.rst | the specification: function, processing order, pipeline, clocks, resets, floorplan and budgets |
| doc/interface.rst | ports, registers and handshakes, with the outcome of colliding requests |
| doc/integration.rst | the hand-off views, pins, supply, clocks and port budgets for the chip |
| doc/design_review.rst | the review findings with their fixes and covering tests |
| doc/verification.rst | the bench runs, coverage and the surviving mutants |
| model/ | the Python reference model |
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | the Yosys and OpenROAD scripts, one a stage, and the flow's checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs (runs.csv), the records of the runs that decided something, and the sign-off record (signoff.csv) |
| tests/ | the model's tests and the cases of the project's own checks |
