Clock tree rebuilt
==================

The fifth whole run's clock report gave ``clk`` a register skew of 1.351 ns at the slow corner, with insertion delays from 3.735 to 5.086 ns, and the sign-off power report gave the clock network 12.1 mW of the workload's power. The skew took most of the port-skew margin (0.444 ns against 0.5 ns) and left +0.029 ns of hold at the fast corner. The tree of commit 661c303 was built by one ``clock_tree_synthesis`` from the ``clk`` pin over every register and root gate, with 100 um between buffers, then ``repair_clock_nets -max_wire_length 250``, then delay buffers per gate group.

Cause
-----

The old tree was rebuilt on the scan stitching database of a clean build of commit 34bf723, so that both trees start from the same placement. The stages up to scan stitching are the same in every later build, and the clock tree of the record run (commit 3831441) built on this database gave the record run's own tree stage database, byte for byte. Placement estimates at the slow corner, from ``flow/clock_report.tcl`` without a SPEF:

::

    clock                        registers      min     mean      max     skew
    clk                            4947    4.019    4.541    5.315    1.296
      clk leaf gates                758    4.386    4.554    5.028    0.642
      clk u_gate_accum              379    4.369    4.534    4.767    0.398
      clk u_gate_fill               970    4.019    4.541    5.315    1.296
      clk u_gate_lane              1164    4.347    4.530    5.138    0.791
      clk u_gate_out               1609    4.412    4.543    4.815    0.403

- The ``clk`` pin stands in the east gap of the south row, about 400 um east and 900 um south of the middle of the registers. Every path started with that trunk, and the tree builder balanced each root gate's subtree only coarsely against the others.
- The widest group is the fill's. Its gate drives the beat bus at the channel's west end and the beat registers of every lane, up to 2 mm apart. Synthesis gives one leaf gate to each enable, and 30 leaf gates served registers more than 300 um apart, some of them in all six lanes (the chosen tree splits one of them into nine groups). Each such net was built as one tree and buffered every 250 um along its length, and the fill group's registers spread over 1.3 ns.
- The lanes' group spread 0.79 ns. Its shared leaf gates are of the same kind.
- The balance per gate group added delay to whole groups, so it could not close the spread inside a group.

Attempts
--------

The figures below are slow-corner placement estimates from the clock tree stage of each attempt. The attempts' logs were kept in a build folder that did not survive a change of machine, so only the figures noted from them at the time remain.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - skew
     - result
   * - 1
     - leaf gates wider than 300 um split into copies, root gates moved to the channel centre, the stock tree builder below them
     - 0.905 ns, insertion 5.1 to 6.5 ns
     - rejected: a root gate (``sg13g2_slgcp_1``) drove a 2.2 mm net with 2.23 ns of slew, and the tree builder added 176 latency buffers and 407 balance buffers
   * - 2
     - as 1, with macro clustering (8 sinks, 100 um) and level balancing
     - 0.904 ns, mean 3.63 ns
     - rejected: the fill's registers still hung on 1.3 mm chains of long-wire buffers, and the trunk detoured
   * - 3
     - tap buffers over groups no wider than 350 um, a halving distribution to the taps, the tree builder only below the taps, taps delayed to the latest
     - tap means 2.2 to 6.3 ns
     - rejected: 1,167 buffers, and the root gates' slew reached 3.2 ns. A buffer after each root gate and long-wire repair with ``sg13g2_buf_8`` only brought the tap means to 2.0 to 3.6 ns
   * - 4
     - as 3 with that buffer and repair, and registers brought up to the latest one by delay buffers inserted top-down at the highest clock cell that all of a cell's registers can take
     - 0.365 ns
     - chosen, with 555 delay buffers (``flow/7_cts.tcl`` of commit 5a43a0e)

The chosen tree as of commit 34bf723, on the same database as the old one:

::

    clock                        registers      min     mean      max     skew
    clk                            4947    3.238    3.532    3.699    0.462
      clk leaf gates                758    3.459    3.527    3.600    0.141
      clk u_gate_accum              379    3.563    3.623    3.699    0.136
      clk u_gate_fill               970    3.458    3.532    3.604    0.146
      clk u_gate_lane              1164    3.238    3.518    3.604    0.366
      clk u_gate_out               1609    3.463    3.523    3.620    0.157

Names of the clock nets and fanout
----------------------------------

Commit 34bf723 was built twice from clean checkouts with ``make signoff`` (the second with ``RELEASE=1``). Its clock report on the extracted layout gave 0.869 ns of ``clk`` skew at the slow corner, against 0.448 ns estimated on the same database, and the ``s_axil_aclk`` match failed at +0.429 ns, with the fill group's mean 0.6 ns earlier than estimated. OpenSTA's log showed why::

    [WARNING STA-1652] build/flow/9_detail_route.spef line 64537, pin clock_tap_6:55 not found.
    [WARNING STA-1652] build/flow/9_detail_route.spef line 65435, pin clock_branch_87:24 not found.

Each tap, branch and root buffer's output net had been given the buffer's own name. SPEF names a net's inner nodes ``net:index``, and OpenSTA reads such a name as a pin of the instance of that name, so it dropped the wires of all 101 of those nets. The routed repair, the final timing and the clock report had timed the distribution without its wire. The first build's sign-off was stopped once this was known. The sign-off run of the second build failed on the same names, and on the fanout of the tree builder's buffers::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 14 pins over; worst clkbuf_0__12908__split_1/X 32 (at most 8)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 83 of 31777 loaded nets have no or partial parasitics (unrouted or open?): clock_root_ungated, ...
    ERROR gatesim      10 of 11 items passed
            error final/build: yosys exited with 1: ... ERROR: Cannot add cell `\clock_branch_65' because a signal with the same name was already created

The netlist error also stopped the equivalence, crossing, structure, power and IR drop checks and the project's netlist simulations. Its setup, hold, DRC, LVS, antenna and routing checks passed. We do not quote its timing figures, since they rest on the dropped wires.

- The nets are now named ``<buffer>_net`` (commit 6b67790), and every stage and the clock report fail when OpenSTA warns on a SPEF line.
- The tree builder's first buffer below a tap drove every cluster buffer of a tap whose sinks lie close together, since with 250 um between buffers it placed none inside the tap. It now places buffers every 100 um, and any clock net still over 8 loads once the SRAM pins have joined the tree is halved by place, with a buffer for each part (6 buffers, commit 3831441). The placement estimate of the skew then fell to 0.236 ns.
- The routed repair had left one signal driver at 9 loads, and repairs the design limits once more after timing repair.

Result
------

Commit 3831441 was built from a clean checkout with ``make signoff RECORD=1`` (the record run, runs/signoff.csv), and gave SIGNOFF PASS with every project check passing. A second clean build of the same commit wrote the same final DEF (runs/repeatability.rst). The clock report of the final layout, slow corner::

    clock                        registers      min     mean      max     skew
    clk                            4947    3.194    3.342    3.552    0.358
    s_axil_aclk                     239    3.297    3.452    3.551    0.255
      clk leaf gates                758    3.202    3.321    3.483    0.281
      clk u_gate_accum              379    3.359    3.435    3.527    0.167
      clk u_gate_fill               970    3.230    3.327    3.451    0.220
      clk u_gate_lane              1164    3.231    3.417    3.552    0.321
      clk u_gate_out               1609    3.226    3.285    3.361    0.135
      clk ungated                    67    3.194    3.309    3.477    0.283
    s_axil_aclk mean insertion less clk's: +0.111 ns (limit 0.3)

Every bank's B_CLK leads its first read register by 0.451 to 1.636 ns at the slow corner, and by at least 0.192 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run (commit 8a7d1b3)
     - record run (commit 3831441)
   * - ``clk`` register skew, slow / typical / fast (clock report)
     - 1.351 / not reported / 0.572 ns
     - 0.358 / 0.229 / 0.167 ns
   * - ``clk`` insertion, slow, min / mean / max
     - 3.735 / 4.340 / 5.086 ns
     - 3.194 / 3.342 / 3.552 ns
   * - ``clk`` insertion, fast, min / mean / max
     - not reported
     - 1.369 / 1.436 / 1.536 ns
   * - ``s_axil_aclk`` mean less ``clk``'s, slow / fast
     - within 0.23 ns
     - +0.111 / +0.034 ns
   * - sign-off clock skew, clock latency, port skew
     - 1.417, 4.612, 0.444 ns
     - 0.387, 3.479, 0.165 ns
   * - clock cells at the tree stage, same placement (buffers, gates, area)
     - 2,083, 47,837 um2
     - 2,385, 52,819 um2 (final layout)
   * - hold buffers at the tree stage, same placement
     - 1,430
     - 860 (999 on the final layout)
   * - clock power, and the workload's total, typical corner (sign-off)
     - 12.11 of 67.50 mW
     - 12.17 of 67.17 mW
   * - worst setup slack, func slow / fast
     - +1.039 / +3.413 ns
     - +0.946 / +3.337 ns
   * - worst hold slack, slow / typical / fast
     - +0.149 / +0.084 / +0.029 ns
     - +0.166 / +0.100 / +0.053 ns
   * - cell area, wire length
     - 621,096 um2, 1.886 m
     - 614,650 um2, 1.827 m

The skew goal of 0.5 ns at the slow corner is met, and the fast-corner hold margin nearly doubled. Clock power did not fall: the insertion delay is 1 ns lower, but the delay buffers that balance the registers (498 ``sg13g2_buf_4`` on the final layout) take back what the shorter tree saves. The clock wires run 37% on Metal2, 47% on Metal3, 12% on Metal4 and 4% on Metal5 (from the final DEF), since the tree is a set of short local trees below the taps, and the extracted skew came within 0.12 ns of the placement estimate (0.236 ns).

The worst setup slack fell by 0.09 ns, and is not a clock path. It is the recovery check of ``u_fill.lane_count[1]_reg`` against the core reset, whose synchronizer output reaches 402 reset pins through the scan bypass multiplexer and a fanout tree of 72 buffers built by ``repair_design``, most of them ``sg13g2_buf_1`` (4.9 ns from the synchronizer's Q to the reset pin at the slow corner). It is left as it is in this release.

Correction: the paragraph above misreads the sign-off report. The path of +0.946 ns is the clock-gating check at the GATE pin of the leaf gate ``_26553_``, from ``s_axis_sample_tvalid``. The reset recovery path named above, the worst of the asynchronous group, had +3.685 ns in the same report (runs/power_recovery.rst, Timing correlation).

The idle ratio on the workload fell from 8.38% to 6.03% at the typical corner (1.872 against 31.039 mW on the record run), both estimates from zero-delay activity with the final SPEF and propagated clocks. The earlier figure is that of the fifth run's layout, measured as now (commit 88d4aeb).
