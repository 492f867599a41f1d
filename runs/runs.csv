run,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),GR overflow,DRC markers,cell area (um2),record
lane count at four to seven lanes,65ab97e,synthesis,,,,,,388466,lane_count.rst
trial placement,e0dc890,detailed placement (ideal clocks),+1.273,0,-0.737,,,533583,placement_trial.rst
first whole sign-off,4ab267f,GDS and full sign-off,+0.877,0,-0.338,0,0,617106,signoff_first.rst
second whole sign-off,ffebc6f,GDS and full sign-off,+0.784,0,-0.264,0,0,618663,signoff_second.rst
RTL freeze,ffebc6f,floorplan,,,,,,394902,rtl_freeze.rst
third whole sign-off,71e3bec,GDS and full sign-off,+0.929,0,+0.016,0,0,618928,signoff_third.rst
fourth whole sign-off: make signoff from a clean checkout,86519e6,GDS and full sign-off (SIGNOFF OPEN),+0.929,0,+0.016,0,0,618966,signoff_fourth.rst
fifth whole sign-off: make signoff from a clean checkout,8a7d1b3,GDS and full sign-off (SIGNOFF PASS),+1.039,0,+0.029,0,0,621096,signoff_fifth.rst
sixth whole sign-off: make signoff from a clean checkout against the record,ff4fa6b,GDS and full sign-off (SIGNOFF PASS with record),+1.039,0,+0.029,0,0,621096,signoff_sixth.rst
two builds of the new clock tree from clean checkouts (the second with RELEASE=1),34bf723,GDS and full sign-off (SIGNOFF FAIL: clock net names and fanout),,,,0,0,612030,clock_tree.rst repeatability.rst
seventh whole sign-off: make signoff RECORD=1 from a clean checkout with the balanced clock tree,3831441,GDS and full sign-off (SIGNOFF PASS),+0.946,0,+0.053,0,0,614650,signoff_seventh.rst clock_tree.rst
release 1.0: make signoff RELEASE=1 from a clean checkout,4cd99f8,GDS and full sign-off with --release (SIGNOFF PASS with record),+0.946,0,+0.053,0,0,614650,release_1_0.rst
first recovery layout: cluster clock tree, shared ties, reset trees, hold repaired to 0.1 ns before routing (make route in the working folder),406a908 with the changes of bad7f62 in part,final timing of the flow,+0.41,0,+0.03,0,0,561582,power_recovery.rst
second recovery layout: hold to 0.05 ns before and 0.08 ns after routing, setup to 1.3 ns after routing, fast-corner hold stage (make route in the working folder),406a908 with the changes of bad7f62 but the clock tolerance,final timing of the flow and clock report (FAIL: hold from s_axil_aclk to clk 0.168 ns),+1.34,0,+0.07,0,0,558685,power_recovery.rst
third recovery layout and first whole run: make signoff RECORD=1 from a clean checkout,e5d0914,GDS and full sign-off (SIGNOFF FAIL: clocks and electrical),+1.089,0,+0.055,0,0,559223,power_recovery.rst
second whole run: make signoff RECORD=1 and make signoff from two clean checkouts,31f85c3,GDS and full sign-off (SIGNOFF FAIL: slack and electrical; both builds stopped in sign-off),-0.155,-0.290,+0.033,0,,,power_recovery.rst
third whole run: make signoff RECORD=1 and make signoff from two clean checkouts (same final DEF and hand-off set),4533097,GDS and full sign-off (SIGNOFF PASS; the second build failed only its record check against release 1.0),+1.131,0,+0.063,0,0,562426,power_recovery.rst signoff.csv
release 1.1: make signoff RELEASE=1 from a clean checkout,41929e9,GDS and full sign-off with --release (SIGNOFF PASS with record),+1.131,0,+0.063,0,0,562426,release_1_1.rst
ECO trials 1 to 4: edits and routing on the release 1.1 database,ab18107,ECO routing (crash in incremental routing; 18 and 67 Metal5 shorts over bank 1; 669 new nets unrouted),,,,,67,,eco_saturation.rst
ECO trial 5: first patch with the strobe from the fourth stage,ab18107,ECO routing and timing round (clamp_5 at -2.42 ns),-2.417,,-0.383,,0,,eco_saturation.rst
ECO trials 6 to 9: timing round and reroute,17239e8,ECO reroute (DRT-1010 after extraction in the session; reroute at 8 minutes an iteration),+1.131,0,-0.383,,,,eco_saturation.rst
first complete ECO layout: make eco and signoff run --record on the ECO configuration,9a74905,GDS and full sign-off of the ECO (SIGNOFF PASS; clk register skew 0.812 ns against the 0.5 ns goal),+1.122,0,+0.063,,0,565558,eco_saturation.rst signoff.csv
ECO attempt 11: copied gate clocked from the base's leaf-gate level,e1823d4,ECO routing and timing round (hold -0.003 ns at 10 endpoints; reroute of 23 nets stopped at 19 violations),+1.131,0,-0.003,,19,,eco_saturation.rst
release 1.2 layout: make signoff RECORD=1 and a second build from two clean checkouts (same ECO final DEF and hand-off set),0b5e41c,GDS and full sign-off of the base and the ECO (SIGNOFF PASS both),+1.126,0,+0.062,,0,565919,eco_saturation.rst signoff.csv
release 1.2: make signoff RELEASE=1 from a clean checkout,2fcba28,GDS and full sign-off of the base and the ECO with --release (SIGNOFF PASS both with record),+1.126,0,+0.062,,0,565919,release_1_2.rst
tree stage balance of both clocks from their own ports and legalized each round (make route on the scan stitching database of b85036d),6956c02,GDS and sign-off timing (setup fails on a fanout buffer of u_sequencer.word_slot[0] in the base too; clk register skew 0.352 ns),-1.052,-5.688,+0.063,0,0,560624,tree_balance.rst
release 1.3 base: roll-in with the base flow and place_pins (clean build),b85036d,GDS and sign-off timing (setup fails behind a sg13g2_buf_1 that repair_design put on a lane broadcast net at 567 fF),-1.136,,+0.061,,,,spare_base.rst
release 1.3 base: release 1.2's pins from its DEF and the register file band (clean build),92e2e86,GDS and sign-off (setup +0.867 ns against the flow's +1.16; electrical fails on fanout13709 at 398 fF),+0.867,0,,,,,spare_base.rst
release 1.3 base: routed repair by corner on sign-off's scaling (clean build),28811b0,GDS and sign-off timing (hold +0.027 ns at four u_fill scan hops),+1.548,0,+0.027,,,,spare_base.rst
release 1.3 base: two hold rounds with spares (clean build),f10a60c,GDS and full sign-off (parasitics fail on spare_grid23_tie_1; typical clock slew 0.154 ns at u_accum.hold_magnitude[3]_reg/CLK),,,,0,,,spare_base.rst
release 1.3 base: SRAM cluster split and open-net stage (clean build of 6dde079 with the open-net stage of 50b885d run on it),50b885d,GDS and full sign-off (SIGNOFF FAIL on the record alone; stage balance 1.655 ns; clk register skew 0.934 ns; hand-off SDC check stops on the spare flops),+0.998,0,+0.060,0,0,581900,spare_base.rst
release 1.3 layout: stage balance stage with the leaf gate buffer; record run (make signoff RECORD=1) on the working build of 9dfea02 and a clean build of 0180940 with the same final DEF,9dfea02,GDS and full sign-off (SIGNOFF PASS; stage balance 1.384 ns; clk register skew 0.455 ns),+1.291,0,+0.060,0,0,582098,spare_base.rst release_1_3.rst signoff.csv
release 1.3: make signoff RELEASE=1 from a clean checkout (first sign-off on 8 cores failed the mutants bar when a proof was cut off; the second on 4 cores passed),461b6fd,GDS and full sign-off with --release (SIGNOFF PASS with record; same final DEF and hand-off set as the record build),+1.291,0,+0.060,0,0,582098,release_1_3.rst
release 1.4 ECO: gate list with the flags on grid11's MUX2 and every other wire held as special nets (working build),d720bdb,detailed routing (4 shorts at spare outputs under other nets' Metal2; 8 and 18 after releasing the blockers; router crash in updateDbAccessPoints without its pin access step),,,,,,,eco_error_flags.rst
release 1.4 ECO: first sign-off of the change without the scan hop delay cell (working build),d720bdb,full sign-off (SIGNOFF FAIL: hold -0.043 ns fast on READ_ERROR to s_axil_rdata[8]_reg/SCD; frozen 9 of 9),,,-0.043,,0,582098,eco_error_flags.rst
release 1.4 ECO: record of the change (signoff run signoff/daisy_dmas_eco.toml --record on the working build),d88339e,full sign-off (SIGNOFF PASS; nets_rerouted 42; port skew s_axil_aclk 0.565 ns),+1.291,0,+0.060,0,0,582098,eco_error_flags.rst signoff.csv
release 1.4: make signoff RELEASE=1 from a clean checkout (base and ECO sign-off; own checks on the ECO layout) and a second clean build of the same commit,d88339e,GDS and full sign-off with --release at both levels (SIGNOFF PASS and SIGNOFF PASS with record; same ECO DEF and hand-off set as the clean build; eco-margins FAIL at 49.2 ps),+1.291,0,+0.060,0,0,582098,release_1_4.rst eco_error_flags.rst
release 1.4 views at sign-off's corners: make signoff RELEASE=1 from a clean checkout (base and ECO sign-off; own checks on the ECO layout) and a second ECO sign-off of the same build,0783865,GDS and full sign-off with --release at both levels (base SIGNOFF PASS; ECO SIGNOFF FAIL on mutants alone with one proof cut off then SIGNOFF PASS on the same build; same base DEF and ECO DEF and GDS as d88339e; stage balance 1.432 ns scaled; eco-margins FAIL 49.2 ps listed in signoff/pending),+1.291,0,+0.060,0,0,582098,release_1_4_views.rst
