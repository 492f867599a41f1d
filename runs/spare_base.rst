Spare-cell base for release 1.3
===============================

Release 1.3 is a new full-layer layout of release 1.2's function, with spare cells placed in it so that the next change of the function can be made in the metal layers alone. Its outline, ports, pins and pin order are release 1.2's, and sign-off's frozen check holds them to a DEF of release 1.2's die, rows, SRAM macros and pins (signoff/release_1_2_floorplan.def, written by ``flow/frozen_floorplan.py``). The base flow's known weaknesses were closed while the layout was open. Figures below come from the record run of commit 9dfea02 and its layout (runs/release_1_3.rst) unless another run is named.

Spare groups
------------

``flow/7_1_spares.tcl`` places the groups after the clock tree cells are fixed and legalized, before global routing. The specification derives the mix from release 1.2's change (Daisy-DMAS specification, Spare cells). The flow writes the group table to ``build/flow/reports/spare_groups.txt``; runs/spare_groups.txt is that table from the record run.

.. list-table::
   :header-rows: 1

   * - groups
     - places
     - cells each
   * - 32 standard groups
     - a diamond lattice over the channel and the gaps between banks
     - 19: 2 scan flops, 1 clock gate, 2 INV, 2 NAND2, 2 NOR2, 1 AND2, 1 MUX2, 1 XOR2, 1 AOI21, 1 OAI21, 1 ``sg13g2_buf_4``, 2 delay cells, 2 diodes
   * - ``finalize``, ``fir``
     - beside finalize and the filter
     - 19, as above
   * - ``regs`` pack
     - at the centre of the register file (969.4, 549.9 um)
     - 51: 16 scan flops, 2 clock gates, 4 ``sg13g2_buf_4``, 16 delay cells, 4 diodes and one each of the gates
   * - ``sequencer`` pack
     - at the centre of the sequencer (1,117.3, 678.7 um)
     - 51, as the ``regs`` pack

In all, 748 spare cells and 202 ties (203 after the open-net stage) in 36 groups, 2.75% of the 27,188 placed standard cells, and 15,190 um2 of cell area with the ties. The farthest placed standard cell lies 248.6 um (Manhattan) from a group, under the 250 um reach. The share is above the 1.5 to 2% that was aimed at: a 250 um reach over the channel and the gaps takes 32 lattice groups, and with the two unit groups at 19 cells and the two packs at 51 the share follows from the reach and the mix. Neither was cut to meet it.

Every input of a spare is tied low to shared ``sg13g2_tielo`` cells, at most 8 pins to a tie within 80 um. One tie was added later: the extraction of the last hold round read ``spare_grid23_tie_1`` as open, with three of its pins joined to the tie only through the shape of a fourth, which LVS takes as connected and the SPEF does not. Sign-off's parasitics check failed on it in the build of f10a60c:

::

    1 of 27731 loaded nets have no or partial parasitics: spare_grid23_tie_1

Routing that net again alone left it the same, and every tie of the group already held 8 pins. The open-net stage (``flow/9_4_reconnect.tcl``, with ``flow/open_nets.py``) now moves such pins to a new tie of the group at their centre:

::

    new tie spare_grid23_tielo_5 at 1812.48 1417.50 um
    open net spare_grid23_tie_1: 3 pins moved to spare_grid23_tie_5, 0.0 um away
    nets that the extraction reads as open: 0

``make spare-check`` reads the database of every stage from the insertion to the final layout, and fails on a spare that is missing, moved off its master, untied or connected, or on a gate that lost its ``dont_touch``. On the record run every stage passed, the last two with ``ties added after the insertion: 1``. ``make spare-check-cases`` and ``make open-nets-cases`` see both checks fail on a removed spare, on an extraction without a spare tie net and on one with that net's resistors dropped.

Margins against release 1.2
---------------------------

The README's table gives every kept figure of release 1.2 against the new layout. The spares' own share, from the spare check and sign-off's figures of the record run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - standard-cell area
     - 565,919 um2
     - 582,098 um2, of which 15,197 um2 spares and their ties
   * - standard-cell area, spares aside
     - 565,919 um2
     - 566,900 um2 (+0.17%)
   * - power, func, typical workload (sign-off)
     - 63.49 mW
     - 63.36 mW (-0.2%)
   * - spare cells and ties
     - none
     - 748 and 203, 2.75% of the placed standard cells

The spares' inputs are tied and their outputs open, so their share of the power is leakage alone.

Timing correlation
------------------

``make correlation`` times sign-off's eight worst setup paths of each mode at the slow corner and eight worst hold paths at the fast corner again, in the repair stages' own one-corner session on the final layout (``flow/corner_timing.tcl``: the corner's views, the SPEF scaled by 1.12 or 0.88 through its capacitance unit, then the SDC). Functional mode, from ``flow/correlation.py`` on the record run's sign-off reports (the shift mode's 16 paths agree the same way):

.. code-block:: text

   check  mode  corner  sign-off      flow     diff  endpoint (from startpoint)
   setup  func  slow      1.2913    1.2913  +0.0000  _26907_/GATE (from s_axis_sample_tvalid)
   setup  func  slow      1.2943    1.2943  +0.0000  _26907__split_1/GATE (from s_axis_sample_tvalid)
   setup  func  slow      1.6823    1.6823  +0.0000  _26907__split_3/GATE (from s_axis_sample_tvalid)
   setup  func  slow      1.7633    1.7633  +0.0000  s_axis_sample_tready_reg/D (from s_axis_sample_tvalid)
   setup  func  slow      1.7855    1.7855  +0.0000  _26906_/GATE (from s_axis_sample_tvalid)
   setup  func  slow      5.3672    5.3672  +0.0000  s_axil_rdata[2]_reg/D (from s_axil_araddr[4])
   setup  func  slow      5.4161    5.4161  +0.0000  s_axil_rdata[1]_reg/D (from s_axil_araddr[4])
   setup  func  slow      5.4608    5.4608  +0.0000  s_axil_rdata[4]_reg/D (from s_axil_araddr[4])
   hold   func  fast      0.0604    0.0604  +0.0000  u_accum.hold_root[12]_reg/SCD (from g_lane[5].u_lane.root[8]_reg)
   hold   func  fast      0.0771    0.0771  +0.0000  u_fill.head_data[77]_reg/SCD (from u_fill.g_lane[0].beat[8]_reg)
   hold   func  fast      0.0792    0.0792  +0.0000  u_fill.head_data[118]_reg/SCD (from u_fill.g_lane[4].beat[20]_reg)
   hold   func  fast      0.0802    0.0802  +0.0000  u_accum.stored_root[0]_reg/SCD (from g_lane[2].u_lane.magnitude_e7[2]_reg)
   hold   func  fast      0.0805    0.0805  +0.0000  u_fill.bus_data[12]_reg/SCD (from u_fill.skid_data[13]_reg)
   hold   func  fast      0.0870    0.0870  +0.0000  u_regs.write_strobe_full_reg/D (from s_axil_wstrb[2])
   hold   func  fast      0.0989    0.0989  +0.0000  u_regs.read_wait_reg/D (from s_axil_arvalid)
   hold   func  fast      0.1036    0.1036  +0.0000  s_axil_rvalid_reg/D (from s_axil_rready)
   largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)

The 1.3 ns setup repair target is no correlation allowance. It is what lifts the enable of the leaf clock gate from ``s_axis_sample_tvalid`` to about +1.13 ns (it ends at +1.291 ns here, sign-off's worst setup path), over the kept +0.946 ns, and with a measured gap of 0.0 ps it holds that margin plus the gap. The hold target of 0.08 ns is the 0.05 ns margin plus 0.03 ns, which covers the gap and the wire that the hold cells' own routing adds (Attempts, below).

Clock tree
----------

The tree stage balances each clock from its own port and legalizes each balance round before measuring (runs/tree_balance.rst). The new base adds the SRAM cluster split and, after routing, the leaf gate buffer. From ``make clock-report`` and sign-off's port skew, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - ``clk`` register skew
     - 0.448 ns
     - 0.455 ns
   * - ``s_axil_aclk`` register skew
     - 0.570 ns
     - 0.114 ns
   * - mean insertion, ``clk`` / ``s_axil_aclk``
     - 3.521 / 3.623 ns (+0.102)
     - 3.236 / 3.406 ns (+0.170)
   * - port skew (sign-off), the larger of the two clocks'
     - 0.374 ns (``s_axil_aclk``)
     - 0.176 ns (``clk``; ``s_axil_aclk`` 0.066 ns)
   * - hold between the clocks, fast, ``clk`` to ``s_axil_aclk`` / back
     - 0.290 / 0.415 ns
     - 0.257 / 0.383 ns
   * - largest clock pin slew, slow / typical
     - 
     - 0.125 / 0.081 ns

The aims were a ``s_axil_aclk`` port skew near release 1.0's 0.156 ns, met at 0.066 ns, and a ``clk`` register skew of at most 0.36 ns, missed at 0.455 ns. The tree stage itself ends at a spread of 0.131 ns on placement estimates (``after balance arrivals clk all``), and routing adds the rest: most clock nets of 200 um or more come out faster than the estimate, by more the more of them lie above a tap (runs/tree_balance.rst, What is left). Three attempts were made at this: balancing from both ports with legalized rounds (0.352 ns on the base of b85036d, without spares), buffering the long clock wires every 175 um (dropped at the tree stage, spread 0.503 ns), and the leaf gate buffer after routing (0.934 to 0.455 ns on this base). The estimate error after routing was not closed.

``s_axil_aclk``'s mean insertion lies 0.170 ns after ``clk``'s, within the 0.3 ns limit but above release 1.2's +0.102 ns, because its root chain is sized on the same estimates. The leaf gate buffer moved the 146 accumulator registers behind it about 0.6 ns earlier, and that took the worst setup path (``u_accum.hold_magnitude[0]_reg`` to ``u_accum.ram_wdata[52]_reg``, +0.998 ns on 50b885d) off the top of the list.

Stage balance
-------------

``make stage-balance`` times the worst setup arrival at each lane stage's registers at the slow corner (``flow/report_stage_balance.tcl``):

.. code-block:: text

   stage     lane 0   lane 1   lane 2   lane 3   lane 4   lane 5    worst
   E3-E4      6.908    7.320    7.243    6.830    6.613    7.083    7.320
   E4-E5      7.385    7.928    7.799    7.599    7.945    7.660    7.945
   E5-E6      8.056    8.182    8.319    8.012    8.354    8.127    8.354
   E6-E7      8.124    8.059    8.154    7.770    7.893    8.010    8.154
   E7-E8      7.883    8.078    8.416    8.205    8.375    8.704    8.704
   E8-E9      8.117    8.123    8.198    6.662    6.648    6.467    8.198
   spread 1.384 ns, from E3-E4 at 7.320 ns to E7-E8 at 8.704 ns, limit 1.50 ns

.. list-table::
   :header-rows: 1

   * - layout
     - spread
     - earliest stage
     - latest stage
   * - release 1.2
     - 0.970 ns
     - E4-E5, 8.226 ns
     - E3-E4, 9.196 ns
   * - 28811b0 (long data nets buffered)
     - 1.399 ns
     - E3-E4, 7.369 ns
     - E5-E6, 8.77 ns
   * - 50b885d
     - 1.655 ns
     - E3-E4, 7.315 ns
     - E5-E6, 8.970 ns
   * - release 1.3
     - 1.384 ns
     - E3-E4, 7.320 ns
     - E7-E8, 8.704 ns

The limit of 1.5 ns holds, and the aim of 0.7 ns was missed. Buffering the long data nets (sg13g2_buf_4 on drivers of nets over 300 um with over 0.6 ns of slew, 363 of them) took E3-E4, release 1.2's latest stage, from 9.196 to about 7.3 ns, and it became the earliest. The stage balance stage then sized and buffered the weak drivers on the latest paths (11 cells sized and 3 buffered, with one leaf gate buffer):

::

    stage balance buffer round 0: stages E4-E5 8.194, E3-E4 7.555, E7-E8 8.956, E8-E9 8.984, E5-E6 9.300, E6-E7 8.383, target 8.755 ns
    stage balance size round 3: stages E4-E5 8.194, E3-E4 7.555, E7-E8 8.956, E8-E9 8.767, E5-E6 8.815, E6-E7 8.383, target 8.755 ns
    stage balance: drivers sized 11, buffered 3

E7-E8 of lane 5 is left at 8.704 ns. Its worst path has no driver over 0.5 ns of slew, and a round at 0.35 ns found none either, so it is set by the stage's logic depth. Two attempts were made, and a third (delaying E3-E4, which would only spend its margin) was not.

Register file band
------------------

Global placement keeps the band above the south bank row, from the bank's edge to 40 um above the register file's flops and 40 um to either side of them (720.4 to 1,052.7 um in x, 411.8 to 669.8 um in y), at 50% of its sites, through a density blockage that is removed after the second global placement. Its global-routing usage, from the congestion map of the global-routing database (``make band-congestion``):

.. list-table::
   :header-rows: 1

   * - layout
     - Metal2
     - Metal3
     - all layers
   * - release 1.1 base, the layout under release 1.2
     - 91.6%
     - 83.5%
     - 65.8%
   * - release 1.2 ECO, its global routing
     - 89.5%
     - 77.6%
     - 65.8%
   * - b85036d, no band
     - 91.5%
     - 84.2%
     - 65.9%
   * - release 1.3, record run
     - 88.2%
     - 81.2%
     - 61.4%

The band's placed utilization fell from 0.59 to 0.30 on the build of 92e2e86. Metal2 stays near 88%, because the register file's own nets and the coefficient bus to the filter cross the band whatever its density.

Scratch trial
-------------

``make spare-trial``, outside ``make signoff``, connects one spare flop of the final layout by metal alone (``flow/spare_trial.tcl``), routes the nets it touched, fills and streams the result in ``build/trial``, then runs the scratch configuration signoff/spare_trial.toml, whose frozen table keeps ``base_layers`` against the final database, with ``--only frozen,antenna``, and the clock report. On the layout of 0180940 (the record run's layout, run in a working build of that commit):

::

    clock: clock_tree_250_net (6 loads, driver 60.7 um away) from s_axil_aclk
    reset: reset_buffer_117_net (7 loads, driver 22.6 um away)
    chain 7: between u_regs.coefficients\[22\]_reg and u_regs.coefficients\[86\]_reg (31.9 um together)
    scan enable: net11397 (4 loads, driver 19.6 um away)
    nets rerouted: 8
    base_layers | 0 changes
    nets | 0 nets break an antenna rule

``spare_regs_sdfrbpq_1_0`` takes its D from ``spare_regs_inv_1_0``, its clock from an ``s_axil_aclk`` cluster with room, its reset from a reset leaf, and joins chain 7 between two coefficient registers 31.9 um apart. Both sign-off items passed. The clock report passed at all three corners with 241 ``s_axil_aclk`` registers and 99 spare flops skipped, and the trial moved no insertion figure by more than 1 ps. On the build of b85036d the same trial had failed the antenna check on a base net (``net9587``); on this layout it is clean. The trial is a rehearsal and is not part of the release.

Attempts
--------

Each build below is a clean build of the commit named, with four threads a stage and eight for detailed routing, followed by ``make signoff`` or ``signoff run`` on its final layout.

- b85036d, the roll-in with the base flow unchanged. Its pins came from ``place_pins`` and moved from release 1.2's places. Flow setup at the slow corner was -0.45 ns and sign-off's -1.14 ns, because ``repair_design`` had put a ``sg13g2_buf_1`` on a lane broadcast net that the repair session timed at 0.02 pF and sign-off read at 567 fF. Global placement now reads release 1.2's pins from its DEF (92e2e86), and the routed repairs run by corner (28811b0).
- A frozen start with the die and pins alone, as planned first. Sign-off refused it (``start.v holds no cell``), and it takes the core outline from the rows. The start now holds release 1.2's die, rows, SRAM macros and pins (836d16e), and the frozen check passed 4 of 4 on a build of 92e2e86.
- A placement blockage at 50% over the register file band, kept through detailed placement. The detailed placer treats a partial blockage as a full one, so every cell left the band (placed utilization 0.000). The blockage now goes after the second global placement.
- 92e2e86, with the routed repairs in one session with both corners. Sign-off's func slow setup was +0.867 ns, 0.29 ns below the flow's, and the electrical check failed on ``fanout13709`` at 398 fF. The repair sessions now read sign-off's capacitance scaling at one corner each (28811b0), and the correlation table closed to 0.0 ps.
- 28811b0, with one hold round. Four ``u_fill`` scan hops repaired to 0.08 ns read 0.027 to 0.046 ns at sign-off, because a net that a hold cell splits keeps its whole extracted load in the session. A second hold round on the first round's extraction repaired them (f10a60c).
- f10a60c. Sign-off failed its parasitics check on the open tie net above, and its clocks check on ``typ clock slew 0.154 ns`` at ``u_accum.hold_magnitude[3]_reg/CLK``, over 0.15 ns. A cluster of 8 accumulator registers lay on both sides of the accumulator SRAM and was routed round it. 6dde079 splits such clusters and adds the open-net stage.
- 50b885d. Sign-off passed every check but the record. The stage balance check failed at 1.655 ns (E5-E6 of lane 1 at 8.970 ns through a ``sg13g2_nor4_1`` at 1.154 ns of slew, against E3-E4 at 7.315 ns, which the long data net buffers had sped up), the clock report gave a ``clk`` register skew of 0.934 ns (a leaf gate copy at 1.088 ns of slew, above), and the hand-off SDC check stopped on the spare flops' tied clock pins (``There are 100 unclocked register/latch pins``). 12f9fe8 and 0180940 add the stage balance stage with the leaf gate buffer, and the SDC check skips the spare pins with a count.
