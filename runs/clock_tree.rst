Clock tree rebuilt
==================

The fifth whole run's clock report gave ``clk`` a register skew of 1.351 ns at the slow corner, with insertion delays from 3.735 to 5.086 ns, and the sign-off power report gave the clock network 12.1 mW of the workload's power. The skew took most of the port-skew margin (0.444 ns against 0.5 ns) and left +0.029 ns of hold at the fast corner. The tree of commit 661c303 was built by one ``clock_tree_synthesis`` from the ``clk`` pin over every register and root gate, with 100 um between buffers, then ``repair_clock_nets -max_wire_length 250``, then delay buffers per gate group.

Cause
-----

The old tree was rebuilt on the scan stitching database of the record build below (commit 34bf723), so that both trees start from the same placement. Placement estimates at the slow corner, from ``flow/clock_report.tcl`` without a SPEF:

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

The chosen tree, built in the record build on the same database as the old one:

::

    clock                        registers      min     mean      max     skew
    clk                            4947    3.238    3.532    3.699    0.462
      clk leaf gates                758    3.459    3.527    3.600    0.141
      clk u_gate_accum              379    3.563    3.623    3.699    0.136
      clk u_gate_fill               970    3.458    3.532    3.604    0.146
      clk u_gate_lane              1164    3.238    3.518    3.604    0.366
      clk u_gate_out               1609    3.463    3.523    3.620    0.157

Names of the clock nets
-----------------------

The first whole build with the chosen tree (commit 34bf723) reported 0.869 ns of ``clk`` skew at the slow corner on the extracted layout, against 0.448 ns estimated on the same database, and the ``s_axil_aclk`` match failed at +0.429 ns. The fill group's mean arrival was 0.6 ns earlier than estimated. OpenSTA's log showed why::

    [WARNING STA-1652] build/flow/9_detail_route.spef line 64537, pin clock_tap_6:55 not found.
    [WARNING STA-1652] build/flow/9_detail_route.spef line 65435, pin clock_branch_87:24 not found.

Each tap, branch and root buffer's output net had been given the buffer's own name. SPEF names a net's inner nodes ``net:index``, and OpenSTA reads such a name as a pin of the instance of that name, so it dropped the wires of all 101 of those nets. The routed repair, the final timing and the clock report had therefore timed the distribution without its wire. The nets are now named ``<buffer>_net`` (commit 6b67790), and every stage and the clock report fail when OpenSTA warns on a SPEF line. The build of 34bf723 was stopped during its sign-off and is not a record.

RESULT_SECTION
