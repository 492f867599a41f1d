Power and area recovery for release 1.1
=======================================

Release 1.0 (commit 4cd99f8) spent 12.17 mW of its 31.04 mW busy standard-cell power in the clock network, and 45,926 um2 of its 614,650 um2 of cells in tie cells, one for every tied pin. This record covers the work on the same outline, pins, function and sign-off margins that brought release 1.1 to these targets:

.. list-table::
   :header-rows: 1

   * - figure (typical corner, workload run, own power table; area of the final layout)
     - release 1.0
     - release 1.1 target
   * - clock network, busy
     - 12.17 mW
     - at most 9.5 mW
   * - standard cells, busy
     - 31.04 mW
     - at most 28.0 mW
   * - standard-cell area
     - 614,650 um2
     - at most 570,000 um2
   * - core reset recovery slack, func, slow corner
     - +3.685 ns (see Timing correlation)
     - at least +2.0 ns
   * - hold between the clocks, fast corner, ``clk`` to ``s_axil_aclk`` / ``s_axil_aclk`` to ``clk``
     - +0.188 / +0.287 ns
     - at least the same

The RTL and the testbench are those of release 1.0. Every other sign-off margin of release 1.0 is kept.

Where the power and area went
-----------------------------

``flow/recovery_tables.tcl`` writes the tables below. ``make idle-power`` runs it on the busy window of the workload run at the typical corner, with the final SPEF and propagated clocks, and writes ``build/flow/reports/recovery_tables.txt``. The tables of release 1.0 were taken by this script from the release run's own layout, SPEF and busy activity (commit 4cd99f8). Every power figure is an estimate from zero-delay activity.

::

    group                             cells   internal  switching    leakage   total mW
    wire buffers                         76    0.482    0.450    0.000    0.932
    s_axil_aclk delay buffers            19    0.034    0.007    0.000    0.041
    clk delay buffers                   479    1.122    0.344    0.000    1.467
    root gates                            4    0.010    0.004    0.000    0.014
    root buffers                          5    0.029    0.093    0.000    0.122
    SRAM clock buffers                   11    0.069    0.009    0.000    0.078
    distribution                         32    0.213    0.251    0.000    0.465
    taps                                 64    0.409    0.092    0.000    0.501
    tree builder buffers               1544    5.213    2.972    0.001    8.186
    leaf gates                          145    0.251    0.056    0.000    0.307
    fanout buffers                        6    0.024    0.033    0.000    0.058
    clock network                      2385    7.857    4.311    0.002   12.170
    of which register and SRAM clock pins (5199 pins), switching:    1.008 mW

A cell's switching power is that of the net it drives, so the 1.008 mW of the register and SRAM clock pins is part of the rows above, by each net's share of pin capacitance. Two thirds of the clock network's power was in the 1,544 buffers that the tree builder placed below the taps and the leaf gates, all ``sg13g2_buf_8``, one for every 3.4 sinks. The delay buffers that pad registers to the latest arrival took 1.47 mW.

::

    unit            flops   total mW  clocked edges     new values
    lane 0            201    1.207         100.0%          33.0%
    lane 1 to 5      1005    6.033         100.0%   32.8 to 33.1%
    top                67    0.037          12.0%           0.0%
    u_accum           379    0.806          30.1%          10.0%
    u_core              2    0.010         100.0%           0.0%
    u_fill           1328    4.756          48.7%          16.4%
    u_finalize        388    0.006           0.2%           0.1%
    u_fir            1187    0.035           0.3%           0.1%
    u_regs            212    0.024           2.6%           0.0%
    u_sequencer       417    1.688          83.5%          12.4%
    registers               14.601

(The five lanes after lane 0 are summed here. Each has 201 flops and 1.187 to 1.216 mW.) A register's clocked edges are the cycles on which its clock pin sees a rising edge, and its new values the cycles on which its Q changes, both as a share of the core clock's cycles in the busy window. The lanes run every cycle of a pass and their registers change on a third of the edges. The fill is gated to half the cycles, the accumulator to 30%. The sequencer's registers see 83.5% of the edges and change on 12.4%: that is the one unit where an enable could save register power, about 1.4 mW at most. No RTL enable was added (Clock gating below).

::

    hold delay cells by path
       416  scan shift, clk to clk
       129  functional, from port to D/logic
       125  functional, from clk to D
       116  functional, from clk to D/SCD
        79  functional, from port to D
        42  functional, from clk to logic
        41  SRAM inputs, from clk
        15  functional, from s_axil_aclk to logic
        13  functional, from clk to SCD/SRAM
         9  functional, from clk to SCD/logic
         4  scan shift, port to clk
         4  scan shift, s_axil_aclk to s_axil_aclk
         3  functional, from logic to D
         2  functional, from s_axil_aclk to D/logic
         1  functional, from port to logic
       999  hold delay cells

A hold delay cell is followed back to the register or port that launches its data and forward to the pins it feeds. Scan shift means that every pin it feeds is a scan input (SCD). About 420 of the 999 cells serve scan shift alone, and 138 more sit before a fork to a scan input and a functional pin. None is between the clocks.

::

    standard-cell area by kind
    antenna diodes        174        947 um2
    clock network        2385      52819 um2
    flops                5186     329332 um2
    hold delay cells      999      16313 um2
    logic               13619     143363 um2
    other buffers        2846      25950 um2
    ties                 6328      45926 um2
    standard cells                614650 um2

The total is the sign-off figure of the release run to the unit.

Each fix below names the figure it is aimed at:

.. list-table::
   :header-rows: 1

   * - fix
     - aimed at
   * - clock tree of fanout-8 clusters below the taps and gates, in place of the tree builder
     - clock network power and area
   * - ``sg13g2_buf_2`` for the balancing delay buffers
     - clock network power and area
   * - shared tie cells
     - area
   * - planned reset trees
     - core reset recovery slack
   * - hold repaired to 0.05 ns at the tree and at global routing
     - area (hold delay cells)
   * - setup repaired to 1.3 ns after routing
     - keeping the worst setup slack of release 1.0

Outline
-------

The floorplan stage sized the core from the cell area at 54%. Shared ties would have shrunk it by five rows and moved every pin, and no check would have failed, since the die-area goal is a maximum. The floorplan stage now sets the outline of the frozen RTL (die 2,301.60 x 1,855.98 um, core 2,253.60 x 1,803.06 um), and the floorplan check compares die and core to the database unit. Utilization at this outline is a reported figure. It reads 53.97% on the placed database, before the ties are shared. A die one row lower fails the check (case ``flow_outline`` in ``make flow-cases``)::

    FAIL: the die is 0.00 0.00 2301.60 1852.20 um, not the fixed outline's 0.00 0.00 2301.60 1855.98 um

Clock tree
----------

The taps, the halving distribution above them, the root gates and the leaf gate copies are those of release 1.0. Below them, the tree builder is replaced by the project's own clustering (``flow/7_cts.tcl``, CLOCK TREE). The loads of each tap net, leaf gate and the ``s_axil_aclk`` pin are grouped by place into clusters of at most 8, each with a buffer at its centre, and the cluster buffers are grouped the same way until at most 8 remain on the net. The figures below are placement estimates at the tree stage, all on the scan-stitching database of the release run, with the release run's busy activity, from ``flow/recovery_tables.tcl`` without a SPEF.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - clock network, busy
     - balancing
     - result
   * - release 1.0
     - tree builder below the taps and gates, ``sg13g2_buf_4`` delay buffers
     - 12.41 mW, 2,385 cells
     - 479 delay buffers
     - 
   * - A
     - own clusters of at most 8, ``sg13g2_buf_4`` delay buffers, three balancing rounds
     - 9.61 mW, 2,248 cells
     - 980 delay buffers, registers still from 2.758 to 4.274 ns
     - rejected: a register that shares a net with a clock cell cannot be delayed alone, so the balancing stalled
   * - B
     - as A, with registers that share a net with clock cells put into clusters of their own
     - 9.51 mW, 2,284 cells
     - 1,015 delay buffers, 3.935 to 4.114 ns
     - kept
   * - C
     - as B, with ``sg13g2_buf_2`` delay buffers of 0.13 ns
     - 8.64 mW, 2,389 cells
     - 1,122 delay buffers, 3.559 to 3.850 ns after three rounds
     - chosen, with five rounds (3.707 to 3.850 ns)

The clusters need 918 buffers against the tree builder's 1,544, and most are ``sg13g2_buf_4``. The balancing needs more delay buffers than before, because the arrivals before balancing spread from 1.49 to 3.89 ns against 1.84 to 3.63 ns, but the smaller buffer costs less than half as much power per buffer. After the first whole run (below), registers behind a leaf gate always get a cluster buffer, which made 961 cluster buffers.

The tree stage no longer calls ``clock_tree_synthesis``, so its 1,001 CTS-0179 warnings ("No paths found") are gone. They came from the tree builder's latency estimate across the separately built nets below the taps, and the stage log of the new tree has none.

Clock gating
~~~~~~~~~~~~

No RTL enable was added. The clock network met its target with the tree alone, and a new enable would have changed the frozen RTL, the mutant draw and the specification. The register table shows where an enable would pay next: the sequencer's 417 registers.

Ties
----

The scan stage gave every tied pin a tie cell of its own. After global placement, the detailed placement stage now groups the pins of each tie kind by place, at most 8 to a tie (the kit's fanout limit) and at most 80 um apart in each direction, keeps one tie per group at the group's centre and deletes the rest (``flow/detail_place.tcl``, SHARED TIES). At 40 um the ties came to 1,548, at 80 um to 1,341. The SRAM pins (1,765 of them, BIST inputs and the delay pins) first shared the same way, from the macro's origin, and the BIST address pins of one bank then broke the SRAM's slew limit in sign-off (First whole run, below). They now share a tie only with at most three others within 20 um, placed by pin:

::

    sg13g2_tiehi: 5006 cells before, 1234 after
    sg13g2_tielo: 1330 cells before, 542 after

The final layout of the third whole run holds 1,234 ``sg13g2_tiehi`` and 540 ``sg13g2_tielo`` cells (12,875 um2 against 45,926 um2 in release 1.0). Which later stage removed the two ``sg13g2_tielo`` cells was not traced.

Core reset
----------

``repair_design`` had built the core reset's distribution as a fanout tree of 72 cells, mostly ``sg13g2_buf_1`` with slews up to 0.67 ns, 4.9 ns from the synchronizer to the farthest reset pin at the slow corner. Both synchronized resets now reach their flops through planned trees (``flow/detail_place.tcl``, RESET TREES): groups of at most 8 pins within 150 um under an ``sg13g2_buf_4`` at their centre, then groups of 8 buffers under ``sg13g2_buf_8`` cells, up to one buffer at the centre of the top level::

    reset core_rst_n: 402 pins, 4 levels
    reset u_regs.reset_n: 237 pins, 3 levels
    reset tree buffers: 146

Hold cells
----------

Three attempts were made on the scan shift hold cells, at the tree stage of the chosen clock tree:

.. list-table::
   :header-rows: 1

   * - attempt
     - hold cells at the tree stage
     - result
   * - hold repair with ``scan_en`` and ``scan_mode`` held at 0 first, then with them free and the delay cells barred
     - 842 delay cells in the first pass, none in the second
     - rejected: the scan flops' checks on SCD are not conditioned on SCE, so case analysis does not remove the shift paths
   * - an ``sg13g2_buf_1`` on each scan input short of 0.1 ns, up to three rounds, then the hold repair
     - 767 buffers and 513 delay cells, 13,945 um2 against 13,750 um2
     - rejected: one small buffer gives about 0.04 ns at the fast corner, so most scan inputs took two or three
   * - hold repaired to 0.05 ns at the tree and at global routing instead of 0.1 ns, and to 0.08 ns after routing
     - 454 delay cells against 842
     - chosen

The hold margin of 0.1 ns at the tree and at global routing had filled paths whose placement estimate was short of 0.1 ns, mostly scan shift paths between neighbours on one cluster, although the routed wires then gave them enough. The routed repair sets the final hold, and its margin rose from 0.05 to 0.08 ns, because on the first layout of the new tree the final extraction read 0.03 ns on a scan input that the routed repair had left at 0.05 ns.

Layouts before the whole run
----------------------------

Three layouts were routed with ``make route`` in the working build folder before a whole run, each on the chosen clock tree, shared ties and reset trees. The flow's final timing (``flow/10_timing.tcl``) and the clock report gave:

.. list-table::
   :header-rows: 1

   * - layout
     - setup, func, slow
     - hold, fast
     - hold between the clocks, fast
     - cells
     - result
   * - 1: hold repaired to 0.1 ns before routing and 0.05 ns after it
     - +0.41 ns
     - +0.03 ns
     - not measured
     - 561,582 um2, 1,023 hold delay cells
     - setup and hold below release 1.0's
   * - 2: hold to 0.05 ns before routing and 0.08 ns after it, setup to 1.3 ns after routing, a routed ECO stage for hold at the fast corner alone
     - +1.34 ns
     - +0.07 ns
     - ``s_axil_aclk`` to ``clk`` 0.168 ns, under 0.287
     - 558,685 um2, 839 hold delay cells
     - the clock report failed
   * - 3: as 2, with hold between the clocks repaired against the chip's tolerance
     - +1.34 ns
     - +0.08 ns
     - 0.284 and 0.422 ns
     - 559,223 um2, 878 hold delay cells
     - the layout of the first whole run

- Layout 1's worst setup path was the gating check of ``_26553_`` again, now at +0.41 ns: the a21oi that drives the enables of the gate and its three copies carried 151 fF with 1.93 ns of slew. The flow repaired setup only below 0 ns after routing. It now repairs to 1.3 ns there, which reached 23 endpoints (the enables of a few leaf gates and some sequencer registers) and upsized 8 cells.
- Layout 1's worst hold was the scan input of the first register of chain 3, +0.02 ns in the final timing, which the routed repair had read as +0.08 ns. The port delays count from the arrival at a reference register that the SDC picks by the mean arrival, and with both corners in one session it picks another register (``u_sequencer.stage_tag[0][100]_reg``, 1.48 ns at the fast corner) than with the fast corner alone (``m_axis_pixel_tdata[0]_reg``, 1.42 ns), as sign-off and the final timing time it. A new stage after the routed repair (``flow/9_2_hold.tcl``) times the fast corner alone on the repaired wires and repairs hold there.
- Layout 2 moved the fastest paths from the register file to the core (``u_regs.frame_tiles[6]_reg`` to ``u_sequencer.last_tile[6]_reg``, and the core reset request to its synchronizer), and the flow, which repairs to 0.08 ns, had no reason to keep them at 0.287 ns. Every session that repairs hold now sets the hold uncertainty between the clocks to the slacks that the chip is given (``flow/clock_tolerance.tcl``). Layout 3 has 39 more hold delay cells than layout 2.

First whole run
---------------

``make signoff RECORD=1`` from a clean checkout of commit e5d0914 built the layout in 26 minutes and ended in SIGNOFF FAIL, with 27 checks passed and these lines:

::

    FAIL  electrical   13 of 19 items passed, 63 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_accum.ram_wdata[34]_reg/Q 331.2 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 10 pins over; worst g_lane[1].u_bank.u_macro/A_BIST_ADDR[2] 0.517 ns (at most 0.476), ...
            fail slew/func/fast_1p32V_m40C: 15 pins over; worst g_lane[1].u_bank.u_macro/A_BIST_ADDR[2] 0.4614 ns (at most 0.38), ...
    FAIL  clocks       14 of 16 items passed, 122 s
            fail slew/func/typ_1p20V_25C: 209.07 ps (at most 150), u_fill.skid_data[31]_reg/CLK; 96 of 5186 pins over
    SIGNOFF FAIL daisy_dmas (not signed off): 27 passed; failed: clocks, electrical; ...

The same run gave +1.089 ns of setup in the functional mode at the slow corner and +0.055 ns of hold at the fast corner. A ``make route`` of the same commit in the working build folder had written the same final DEF, SPEF and GDS, byte for byte. That layout's own tables gave 8.593 mW for the clock network and 27.431 mW for the standard cells (busy, typical corner), 559,223 um2 of cells and 878 hold delay cells, and its clock report passed at every corner with 0.284 and 0.422 ns of hold between the clocks at the fast corner.

- The 96 clock pins over 150 ps were all driven directly by leaf gates (``sg13g2_slgcp_1``) with 4 to 8 registers, up to 0.21 ns at the typical corner. The tree now puts a cluster buffer below every leaf gate.
- The SRAM pins had shared ties placed at the macro's origin, since the pins were located by their instance, and the ties reached the BIST address pins of bank 1 through long wires. SRAM pins now share a tie with at most three others within 20 um, located by the pins themselves.
- The flow's final timing listed no capacitance over its limit, so the register's net of 331 fF was within 300 fF on the nominal extraction. Sign-off reads every capacitance 12% over it at the slow corner (its own note). The routed repair repairs to 80% of the limits, but the rerouting after it can lengthen a net, so the fast-corner ECO stage now repairs slew and capacitance to 80% of the limits on the rerouted wires as well.

These three fixes are commit 31f85c3.

Second whole run
----------------

Two clean builds of commit 31f85c3 (``make signoff RECORD=1`` and ``make signoff``, side by side) wrote the same final DEF (sha256 ``e37cf96cdbfc0f5b...``). Sign-off of the first passed the clock slew and the SRAM pin slews and failed elsewhere:

::

    FAIL  electrical   11 of 19 items passed, 63 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst _26559__split_8/GATE 2.842 ns (at most 2.507), ...
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout14126/X 454.3 fF (at most 300), fanout14129/X 397.6 fF (at most 300)
    FAIL  slack        38 of 39 items passed, 64 s
            fail setup/func/slow_1p08V_125C: -0.15477 ns (at least 0), s_axis_delay_tvalid to _26559__split_5/GATE; 3 of 10922 endpoints miss, by 0.2902 ns in all

Both buffers were inserted by the design repair that 31f85c3 had added to the fast-corner ECO stage (``Found 4 fanout violations``, ``Inserted 7 buffers in 6 nets`` in its log). OpenROAD counts an antenna diode as a load, so the enable net of leaf gate ``_26559_`` and its copies, with diodes on it, read as over the fanout limit of 8 and was split into two long nets (sign-off counts diodes as capacitance and not as fanout, by its own note). Commit 33ca376 takes the design repair out of the ECO stage again and repairs slew and capacitance to 70% of the limits in the routed repair, so that the rerouting after it still leaves 12% for sign-off's reading. Both builds were stopped in sign-off.

The same run gave +0.033 ns of hold at the fast corner, on the path from ``scan_in[3]`` through its port buffer and a 209 fF net to the first flop of chain 3, which the fast-corner ECO stage had read as +0.08 ns. Sign-off counts the scan input's delay from ``u_sequencer.stage_tag[0][5]_reg`` (1.395 ns), the final timing from ``m_axis_pixel_tdata[0]_reg`` (1.416 ns), and by its own note sign-off takes minimum RC as 0.88 times the nominal capacitance, so the flow's hold slacks on port paths at the fast corner can read about 0.05 ns high. Commit fa396cd puts a delay cell (``sg13g2_dlygate4sd3_1``) beside the first flop of each chain in the scan stitching stage, so the eight scan input paths no longer depend on that margin.

Timing correlation
------------------

The release 1.0 records named the core reset's recovery check as the worst setup path (+0.946 ns). That was a misreading of the sign-off report. Its worst path at the slow corner in the functional mode is the clock-gating check at the GATE pin of the leaf gate ``_26553_``, from ``s_axis_sample_tvalid`` through an input buffer, ``_13217_`` (and2), ``_25678_`` (nor2) and ``_26062_`` (a21oi_1, four loads). The reset recovery path, the worst of the asynchronous group, had +3.685 ns in the same report. The flow's final timing (``flow/10_timing.tcl`` on the release run's layout and SPEF) gives +1.156 ns on the same gating path and +3.957 ns on the reset path.

.. list-table::
   :header-rows: 1

   * - on the gating path
     - flow
     - sign-off
     - sign-off less flow
   * - clock arrival at the reference register of the input delay
     - 3.513 ns (``g_lane[0].u_lane.low_sample_e4[0]_reg``)
     - 3.595 ns (``u_fill.g_lane[1].beat[68]_reg``)
     - +0.082 ns
   * - input pin, input buffer, and2, nor2
     - 0.824 ns
     - 0.871 ns
     - +0.047 ns
   * - ``_26062_``: load, slew, delay
     - 108.0 fF, 1.401 ns, 1.126 ns
     - 120.2 fF, 1.552 ns, 1.241 ns
     - +0.115 ns
   * - wire to GATE
     - 0.030 ns
     - 0.033 ns
     - +0.003 ns
   * - setup time at GATE
     - 0.474 ns
     - 0.493 ns
     - +0.019 ns
   * - clock at the gate's CLK
     - 12.424 ns
     - 12.480 ns
     - -0.056 ns
   * - slack
     - +1.156 ns
     - +0.946 ns
     - -0.210 ns

The flow's SPEF and sign-off's typical one give the same wire capacitance on the a21oi's net (99.6 fF). Sign-off extracts once and writes its slow and fast SPEFs with the capacitance unit scaled, ``*C_UNIT 1.12 PF`` for the slow corner and ``*C_UNIT 0.88 PF`` for the fast one, with the resistance unchanged (read in the sign-off run of commit 4533097, ``build/signoff/daisy_dmas/parasitics/``). 99.6 fF times 1.12 is 111.6 fF, and with the 8.4 fF of pins that is the 120 fF of sign-off's report: the 12 fF are the slow corner's maximum capacitance, which the flow, reading its one nominal SPEF at every corner, does not apply. On this path a weak cell driving a long net turns them into 0.115 ns, and the rest of the 0.21 ns comes from the other reference register and the slower input stages. The flow's setup repair after routing now aims at 1.3 ns, which reaches only these gating paths and a few sequencer registers. The same scaling makes sign-off's fast-corner hold on long port and scan nets read lower than the flow's (Second whole run). The flow does not yet read the scaled capacitance; this is left open.

On the layout of the third whole run (below), the flow's final timing (``make final_timing`` on the second clean build) reads +1.332 ns on the same gating path against sign-off's +1.131 ns, +5.767 ns on the core reset's recovery against +5.536 ns, and +0.08 ns of hold at the fast corner against +0.063 ns: the flow is still about 0.2 ns optimistic on setup and 0.02 ns on hold.

Views that repeat
-----------------

The LEF, Liberty and SDC views named the layout database's sha256, which differs between builds in about 2,200 bytes, so the views did too. They now name the final DEF and its sha256. The SPEF is written with a fixed ``*DATE "Thu Jan  1 00:00:00 1970"`` and the GDS with zero library and structure dates (``flow/10_fill.tcl``, ``flow/11_gds.py``). In the third whole run (below) the two clean builds of one commit wrote the same final DEF and all 16 files of the hand-off set byte for byte, GDS and SPEF included. The ``.odb`` files still differ between builds from global routing on; no hand-off file names or holds them.

Clock report
------------

The clock report fails at the fast corner when hold between the clocks falls below the 0.188 and 0.287 ns that the integration notes give the chip, and it fails when no path joins the clocks. ``make clock-report-cases``, run on the second clean build of the third whole run (commit 4533097), saw both branches fail on bad inputs: a false path from ``clk`` to ``s_axil_aclk``, and ``s_axil_aclk`` delivered 0.2 ns late::

    clock_report_no_path: fails as it should (FAIL slow: no max path from clk to s_axil_aclk)
    clock_report_late_register_clock: fails as it should (FAIL fast: hold from clk to s_axil_aclk is)

    FAIL fast: hold from clk to s_axil_aclk is 0.083 ns, under the 0.188 ns that the chip is allowed

Third whole run
---------------

Two clean checkouts of commit 4533097 (the code of fa396cd, with documents) were built side by side: ``make signoff RECORD=1`` with four threads a stage and eight for detailed routing on cores 0 to 7, and ``make signoff`` on cores 7 to 14. Each built the layout in about 28 minutes. Both wrote the final DEF with sha256 ``dbcd6e1c0ed221b62b24cccbf5bd68b1efdd257b68457e0ffdcea091a19b6563`` and the same 16 hand-off files. The first ended in SIGNOFF PASS with every own check passing and wrote runs/signoff.csv::

    signoff run signoff/daisy_dmas.toml --record: SIGNOFF PASS daisy_dmas: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (exit 0, 1440 s)
    check          result    time  figure
    signoff        PASS     1440s  SIGNOFF PASS daisy_dmas: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    scan-sim       PASS      235s  SCAN PASS 8 chains, 771 shifts
    four-state     PASS        7s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
    lane-latency   PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
    idle-power     PASS      296s  idle ratio 6.22% at the typical corner (1.7014 mW idle against 27.3327 mW busy), 6.13% slow, 6.26% fast, limit 15.0%
    stage-balance  PASS        9s  spread 0.973 ns, from E4-E5 at 8.223 ns to E3-E4 at 9.196 ns, limit 1.50 ns
    clock-report   PASS       37s  PASS fast
    ci-flow        PASS        7s  utilization 53.97% at the fixed outline, aspect 1.250, core 2253.60 x 1803.06 um
    handoff        PASS      152s  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256
    frame-bench    PASS       40s  FRAME PASS: test=frame bit-exact against the model on the RTL in 3 s
    clone record   PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
    PASS: sign-off and every own check

The second build's sign-off failed only its record check, since it compared the layout with release 1.0's record (``failed: record``), and passed every own check.

The worst setup path at the slow corner is still the gating check at ``_26553_/GATE`` from ``s_axis_sample_tvalid``, now +1.131 ns. The core reset's worst recovery check, from ``u_core_reset.stages[1]_reg`` to ``u_finalize.in_flight[0]_reg/RESET_B``, has +5.536 ns. The worst hold at the fast corner is the accumulator SRAM's ``A_DIN[10]`` from ``u_accum.ram_wdata[10]_reg``, +0.063 ns. The tables of this layout (``make idle-power``)::

    group                             cells   internal  switching    leakage   total mW
    wire buffers                         66    0.427    0.403    0.000    0.829
    s_axil_aclk delay buffers            22    0.040    0.009    0.000    0.049
    clk delay buffers                  1158    1.374    0.532    0.000    1.907
    root gates                            4    0.010    0.004    0.000    0.014
    root buffers                          5    0.029    0.097    0.000    0.126
    SRAM clock buffers                   11    0.069    0.009    0.000    0.078
    distribution                         32    0.213    0.269    0.000    0.482
    taps                                 64    0.415    0.310    0.000    0.726
    cluster tree buffers                961    1.882    2.064    0.000    3.946
    leaf gates                          145    0.252    0.179    0.000    0.430
    clock network                      2468    4.711    3.876    0.001    8.588

    hold delay cells by path
       335  scan shift, clk to clk
       131  functional, from port to D/logic
       101  functional, from clk to D
        81  functional, from clk to D/SCD
        77  functional, from port to D
        34  SRAM inputs, from clk
        24  functional, from s_axil_aclk to logic
        10  scan shift, s_axil_aclk to s_axil_aclk
         7  scan shift, port to clk
       ...  (18 more in nine smaller classes)
       820  hold delay cells

    standard-cell area by kind
    antenna diodes        183        996 um2
    clock network        2468      34784 um2
    flops                5186     329332 um2
    hold delay cells      820      13390 um2
    logic               13619     143365 um2
    other buffers        2755      25347 um2
    reset trees           146       2337 um2
    ties                 1774      12875 um2
    standard cells                562426 um2

The clock network holds more cells than release 1.0's (2,468 against 2,385) and less than two thirds of the area: of the 961 cluster buffers 827 are ``sg13g2_buf_4`` and 134 ``sg13g2_buf_8``, and the 1,158 delay buffers are ``sg13g2_buf_2`` (counted in the final DEF). The hold cells launched from ``s_axil_aclk`` rose from 17 to 27, since the flow now repairs hold between the clocks against the chip's tolerance (Layouts before the whole run). The registers' power is unchanged (14.53 against 14.60 mW), since no enable was added.

Before and after
----------------

All figures of release 1.1 come from the third whole run (commit 4533097), those of release 1.0 from its release run (commit 4cd99f8). Power is the own table's, at the typical corner in the busy window of the workload run, and an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
   * - clock network, busy
     - 12.170 mW
     - 8.588 mW
     - at most 9.5 mW
   * - standard cells, busy
     - 31.039 mW
     - 27.333 mW
     - at most 28.0 mW
   * - standard-cell area
     - 614,650 um2
     - 562,426 um2
     - at most 570,000 um2
   * - core reset recovery, func, slow
     - +3.685 ns
     - +5.536 ns
     - at least +2.0 ns
   * - hold between the clocks, fast, ``clk`` to ``s_axil_aclk`` / ``s_axil_aclk`` to ``clk``
     - +0.188 / +0.287 ns
     - +0.283 / +0.405 ns
     - at least +0.188 / +0.287 ns
   * - worst setup, func, slow
     - +0.946 ns
     - +1.131 ns
     - at least +0.946 ns
   * - worst hold, fast
     - +0.053 ns
     - +0.063 ns
     - at least +0.05 ns
   * - ``clk`` register skew, slow
     - 0.358 ns
     - 0.406 ns
     - at most 0.5 ns
   * - ``s_axil_aclk`` mean insertion less ``clk``'s, slow / fast
     - +0.111 / +0.034 ns
     - +0.089 / +0.025 ns
     - within 0.3 ns
   * - port skew, ``clk``
     - 0.165 ns
     - 0.366 ns
     - at most 0.5 ns
   * - stage balance
     - 0.653 ns
     - 0.973 ns
     - at most 1.5 ns
   * - idle ratio, typical
     - 6.03%
     - 6.22%
     - at most 15%
   * - static IR drop
     - 0.039%
     - 0.040%
     - 2% per rail
   * - sign-off power of the workload, typical
     - 67.17 mW
     - 63.47 mW
     - 
   * - wire length
     - 1,827,390 um
     - 1,764,308 um
     - 
   * - tie cells
     - 6,328, 45,926 um2
     - 1,774, 12,875 um2
     - 
   * - hold delay cells
     - 999, 16,313 um2
     - 820, 13,390 um2
     - 
   * - every ``B_CLK`` ahead of its read registers, lane latency, DRC, LVS, antenna, coverage, mutants
     - pass
     - pass
     - 

The clock port skew, the ``clk`` register skew and the stage balance moved towards their limits. Each stays inside its limit with at least 0.09 ns to spare. The causes of these moves were not traced.
