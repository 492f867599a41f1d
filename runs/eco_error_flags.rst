STATUS error flags by metal-only ECO
====================================

Release 1.4 adds ``WRITE_ERROR`` (bit 1) and ``READ_ERROR`` (bit 2) to ``STATUS`` on release 1.3's layout, in the metal and via layers alone (Daisy-DMAS specification, Access-error flags by metal-only change). The RTL, model and bench changes are eco/rtl.patch, eco/model.patch and eco/tb.patch, applied to a copy in ``build/eco/src``. The layout change is the gate list eco/error_flags.txt, made by ``flow/eco_flags.py`` on the base's final database (``make eco``). The figures below come from the working build of commit d88339e (its ECO stages are those of d720bdb, unchanged since), whose base is release 1.3's layout (final DEF sha256 ``7c49f376...``), unless a run is named.

Change table
------------

The stage finds each spare by query, nearest to the centre of the pins that it joins, and fails where none of its kind is free within 250 um. It wrote this table (eco/change_table.txt, checked against the stage's own output at every build). The last column is the distance from the spare to the nearest pin of each net that it joins, the largest of them.

.. code-block:: text

   # Written by flow/eco_flags.py from the gate list and the base's final database.
   element          function     spare or cell                farthest pin um  nets joined
   status_low_n     inv_1        spare_regs_inv_1_1                      59.5  A=_10439_ Y=eco_status_low_n
   status_word      nor2_1       spare_regs_nor2_1_0                     51.1  A=_10472_ B=eco_status_low_n Y=eco_status_word
   status_read_n    nand2_1      spare_grid11_nand2_1_0                 127.4  A=u_regs.ar_take B=eco_status_word Y=eco_status_read_n
   write_hold_n     nand2_1      spare_grid11_nand2_1_1                  15.2  A=u_regs.write_error B=eco_status_read_n Y=eco_write_hold_n
   write_next       o21ai_1      spare_grid11_o21ai_1_0                 102.1  A1=_08606_ A2=_08609_ B1=eco_write_hold_n Y=eco_write_error_next
   flag_clock       buf_4        spare_grid11_buf_4_0                    97.2  A=net12172 X=eco_spare_grid11_sdfrbpq_1_1_clock
   write_error      sdfrbpq_1    spare_grid11_sdfrbpq_1_1                13.4  D=eco_write_error_next Q=u_regs.write_error CLK=eco_spare_grid11_sdfrbpq_1_1_clock RESET_B=reset_buffer_113_net SCE=net11389 SCD=net9677
   read_set         and2_1       spare_grid11_and2_1_0                   56.8  A=u_regs.ar_take B=_00064_ X=eco_read_set
   read_next_n      a21oi_1      spare_grid11_a21oi_1_0                   5.0  A1=u_regs.read_error A2=eco_status_read_n B1=eco_read_set Y=eco_read_error_next_n
   read_next        inv_1        spare_grid11_inv_1_0                     4.3  A=eco_read_error_next_n Y=eco_read_error_next
   read_error_scan  dlygate4sd3_1 spare_grid11_dlygate4sd3_1_1            13.8  A=u_regs.read_error X=eco_spare_grid11_sdfrbpq_1_0_scan
   read_error       sdfrbpq_1    spare_grid11_sdfrbpq_1_0                18.7  D=eco_read_error_next Q=u_regs.read_error CLK=eco_spare_grid11_sdfrbpq_1_1_clock RESET_B=reset_buffer_111_net SCE=net11389 SCD=u_regs.write_error
   read_flag_1_n    nand2_1      spare_regs_nand2_1_0                   128.2  A=eco_status_word B=u_regs.write_error Y=eco_read_flag_1_n
   read_value_1_n   inv_1        spare_regs_inv_1_0                     125.4  A=u_regs.read_value\[1\] Y=eco_read_value_1_n
   read_data_1      nand2_1      spare_regs_nand2_1_1                    37.6  A=eco_read_flag_1_n B=eco_read_value_1_n Y=eco_read_data_1
   read_data_2      mux2_1       spare_grid11_mux2_1_0                  176.7  A0=u_regs.read_value\[2\] A1=u_regs.read_error S=eco_status_word X=eco_read_data_2
   s_axil_rdata\[1\]_reg/D moved_pin    s_axil_rdata\[1\]_reg                    0.0  u_regs.read_value\[1\] -> eco_read_data_1
   s_axil_rdata\[2\]_reg/D moved_pin    s_axil_rdata\[2\]_reg                    0.0  u_regs.read_value\[2\] -> eco_read_data_2

The logic is 12 gates (3 INV, 1 NOR2, 4 NAND2, 1 O21AI, 1 AND2, 1 A21OI, 1 MUX2), with a ``sg13g2_buf_4`` for the flags' clock, a delay cell on the scan hop and the two flags: 8 cells from the register file pack and 8 from grid11, 154 um from it. The pack alone holds no AND2, and its O21AI and MUX2 went to the nearer spares of grid11. Two base pins moved: the D inputs of ``s_axil_rdata[1]`` and ``s_axil_rdata[2]`` now take the flags' read multiplexers.

An earlier gate list used the MUX2 of grid11 for both read-data bits. In a routing round with every other wire held (below), the output pins of grid11's MUX2 and O21AI had no access under the Metal2 wire of ``g_lane[1].u_lane.word_e3[5]``; the list now builds bit 1 from two NAND2 and an INV.

Clock, reset, scan
------------------

The stage prints each flag's connections, one flag at a time on the database as edited:

.. code-block:: text

   new cluster eco_spare_grid11_sdfrbpq_1_1_clock: spare_grid11_buf_4_0 on net12172 (97.2 um away)
   clock of write_error (spare_grid11_sdfrbpq_1_1): eco_spare_grid11_sdfrbpq_1_1_clock, 1 loads, driver 10.3 um away, span 10.3 um
   reset of write_error: reset_buffer_113_net, 8 loads, driver 87.6 um away
   scan enable of write_error: net11389, 6 loads, driver 14.0 um away
   chain 7: write_error between s_axil_rdata\[12\]_reg and s_axil_rdata\[8\]_reg
   clock of read_error (spare_grid11_sdfrbpq_1_0): eco_spare_grid11_sdfrbpq_1_1_clock, 2 loads, driver 14.1 um away, span 14.1 um
   reset of read_error: reset_buffer_111_net, 8 loads, driver 105.5 um away
   scan enable of read_error: net11389, 7 loads, driver 17.8 um away
   chain 7: spare_grid11_dlygate4sd3_1_1 between spare_grid11_sdfrbpq_1_0 and s_axil_rdata\[8\]_reg/SCD
   chain 7: read_error between spare_grid11_sdfrbpq_1_1 and s_axil_rdata\[8\]_reg

No ungated ``s_axil_aclk`` register cluster with room lies within a cluster's span of grid11's spare flops (the nearest, ``clock_tree_952_net`` with ``u_regs.w_held_reg`` and ``s_axil_bvalid_reg``, would span 172 um on a ``sg13g2_buf_4``, against 150). The stage therefore takes a spare ``sg13g2_buf_4`` of grid11 as a new cluster and hangs it on the nearest ``sg13g2_buf_8`` net of the ungated branch, ``net12172`` below ``wire12173``. Its clock path crosses no clock gate:

.. code-block:: text

   clock path of write_error: spare_grid11_buf_4_0 (sg13g2_buf_4) <- wire12173 (sg13g2_buf_8) <- wire12174 (sg13g2_buf_8) <- s_axil_aclk_delay_1813122 (sg13g2_buf_4) <- ... (19 sg13g2_buf_4 of the port's delay chain) ... <- s_axil_aclk

That net lies above the three ``sg13g2_buf_2`` delay buffers that pad the handshake clusters, so the flags are clocked ahead of the registers around them: 3.050 ns against 3.696 ns for ``s_axil_rdata[1]_reg`` at the slow corner, and 1.267 ns against about 1.45 ns at the fast corner. Their clock slew is 0.028 ns at the typical corner (limit 0.15 ns). The first run of the ECO's sign-off saw the consequence, a hold miss on the scan hop from ``READ_ERROR`` to ``s_axil_rdata[8]_reg/SCD`` (-0.031 ns slow, -0.043 ns fast, equal to the flow's own figure), and the gate list now gives that hop a spare delay cell (``chain_delay``). Chain 7 grows from 240 to 242 flops.

Routing
-------

Only the nets whose pins changed are routed again. A base net that only gains a pin keeps its wire and gets a branch (10 nets), the new nets and the tie nets that lost pins are routed from scratch (27), and the router moved the wires of 5 neighbouring nets to reach the new pins. The routing took 188 s on 8 threads, with no violation and no antenna violation. The nets and their lengths after the change (``build/eco/reports/eco_rerouted.txt``):

.. code-block:: text

   # Written by flow/eco_flags.py: the nets routed again and their lengths.
   _00064_ 121.2
   _08606_ 221.2
   _08609_ 191.1
   _10439_ 104.4
   _10472_ 89.3
   eco_read_data_1 231.2
   eco_read_data_2 177.8
   eco_read_error_next 11.6
   eco_read_error_next_n 2.5
   eco_read_flag_1_n 24.6
   eco_read_set 3.2
   eco_read_value_1_n 37.2
   eco_spare_grid11_sdfrbpq_1_0_scan 57.5
   eco_spare_grid11_sdfrbpq_1_1_clock 17.1
   eco_status_low_n 17.6
   eco_status_read_n 14.8
   eco_status_word 139.2
   eco_write_error_next 5.8
   eco_write_hold_n 7.2
   net11389 108.0
   net12172 566.5
   net9677 533.7
   reset_buffer_111_net 177.2
   reset_buffer_113_net 169.9
   spare_grid11_tie_0 14.3
   spare_grid11_tie_1 0.0
   spare_grid11_tie_2 20.9
   spare_grid11_tie_3 2.8
   spare_grid11_tie_4 17.8
   spare_regs_tie_0 32.5
   spare_regs_tie_1 31.3
   spare_regs_tie_10 30.2
   u_regs.ar_take 466.0
   u_regs.read_error 34.4
   u_regs.read_value\[1\] 125.1
   u_regs.read_value\[2\] 177.1
   u_regs.write_error 149.5
   g_lane\[1\].u_lane.word_e3\[5\] 192.2 moved by the router
   net10430 64.5 moved by the router
   net11396 98.6 moved by the router
   net11398 96.0 moved by the router
   u_regs.write_word\[1\] 62.0 moved by the router

Release 1.4 aims to hold every other wire. A stage that held them did not route: every other signal net was made special for the routing with its wires copied as special shapes (the scratch-session method of 'signoff help closing', here in one session on the database), and its own wire detached and attached again afterwards. The router then found no access to the output pins of three spares under other nets' Metal2 (4 shorts), and releasing those nets, and then every held net within 2 um of a violation, for a second and third round still left 8 and 18 shorts. Without the pin access step the detailed router crashed in ``updateDbAccessPoints``. The stage therefore routes with every net in place and lists the nets whose wires moved; it fails on any routing or antenna violation.

Frozen layers
-------------

The ECO's configuration keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against the base's final database, and lists only TopVia1, TopMetal1, TopVia2 and TopMetal2 as layers. Listing the routed layers fails on every net that a change routes again. The scratch trial's configuration with Via1 to Metal5 added (signoff/spare_trial_layers.toml, ``make spare-trial-layers``) failed so on the trial's nets, as it should:

.. code-block:: text

   FAIL  frozen       3 of 11 items passed, 68 s
           fail layer/Via1: 7 changes: clock_tree_250_net (Via1_YY new at 934.08 564.06), net11396 (Via1_XY new at 957.6 542.305), net11397 (Via1_YY gone from 958.56 551.04), spare_regs_inv_1_0_y (Via1_YY new at 958.08 532.14), spare_regs_sdfrbpq_1_0_q (Via1_XY new at 990.24 546.84) and 2 more
           fail layer/Metal2: 11 changes: clock_tree_250_net (Via1_YY new at 934.08 564.06), net11396 (Via1_XY new at 957.6 542.305), net11397 (Via2_YX new at 944.16 545.58), net11398 (Via2_YX new at 959.52 550.2), reset_buffer_117_net (Via2_YX new at 963.84 544.32) and 6 more
           fail layer/Via4: 1 changes: clock_tree_250_net (Via4_YX new at 936.48 545.58)

Sign-off
--------

``signoff run signoff/daisy_dmas_eco.toml -j 4 --record`` on the working build gave SIGNOFF PASS in 46 minutes, the frozen check reading no cell added, removed, resized or moved and 42 nets rerouted, and wrote the ECO's rows of runs/signoff.csv:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  frozen       9 of 9 items passed, 190 s
   PASS  placement    3 of 3 items passed, 319 s
   PASS  crossings    4 of 4 items passed, 331 s
   PASS  antenna      1 of 1 items passed, 381 s
   PASS  routing      6 of 6 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 487 s
   PASS  electrical   19 of 19 items passed, 488 s
   PASS  slack        39 of 39 items passed, 489 s
   PASS  corners      12 of 12 items passed, 490 s
   PASS  grid         7 of 7 items passed, 509 s
   PASS  coverage     3 of 3 items passed, 861 s
   PASS  lvs          11 of 11 items passed, 874 s
   PASS  power        4 of 4 items passed, 897 s
   PASS  bench        16 of 16 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  clocks       16 of 16 items passed, 1584 s
   PASS  exceptions   3 of 3 items passed, 1584 s
   PASS  constrained  19 of 19 items passed, 1584 s
   PASS  macros       11 of 11 items passed, 1585 s
   PASS  sdc          21 of 21 items passed, 1585 s
   PASS  equiv        6 of 6 items passed, 2252 s
   PASS  rtl          6 of 6 items passed, 2275 s
   PASS  gatesim      24 of 24 items passed, 2292 s
   PASS  mutants      3 of 3 items passed, 2619 s
   PASS  drc          3 of 3 items passed, 2942 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_dmas_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proved the layout's netlist against the patched RTL's synthesis (``build/eco/1_synth.v``), and rtl against the patched RTL. The correlation table on the ECO layout (``make correlation`` with ``SIGNOFF_RUN=build/signoff/daisy_dmas_eco``) gave ``largest difference 0.0 ps over 32 paths``; the worst hold path at the fast corner is now the flags' read multiplexer into ``s_axil_rdata[2]_reg/D``, at +0.060 ns.

The project's own checks on the ECO layout, each by its make target with ``CHECK_BUILD=build/eco`` on the working build:

.. code-block:: text

   scan-sim        PASS  SCAN PASS 8 chains, 774 shifts (chain 7: 242 flops, 533 bits checked)
   four-state      PASS  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency    PASS  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power      PASS  idle ratio 6.54% at the typical corner (1.7639 mW idle against 26.9597 mW busy), 6.43% slow, 6.58% fast, limit 15.0%
   stage-balance   PASS  spread 1.383 ns, from E3-E4 at 7.322 ns to E7-E8 at 8.704 ns, limit 1.50 ns
   clock-report    PASS  PASS fast (s_axil_aclk 242 registers; hold between the clocks 0.252 / 0.392 ns)
   correlation     PASS  largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)
   floorplan-check PASS  flops 5206, without scan 0, latches 0, spare cells skipped 951
   handoff         PASS  PASS: 16 files in build/eco/handoff, listed in daisy_dmas.sha256
   frame-bench     PASS  FRAME PASS: test=frame bit-exact against the model on the RTL in 5 s (patched copy)
   eco-timing      PASS  setup through the change +4.875 ns (bound 0.946), hold +0.060 ns (bound 0.05), flag clock slew 0.028 ns typical
   eco-margins     FAIL  slow 49.2 ps, fast 14.1 ps away from the change (limit 10 ps)
   spare check     PASS  used by the change: 16 spares, each on the nets of the change table
   bad-flags       PASS  BAD FLAGS PASS: every planted fault fails a run (5 cases)
   eco-cases       PASS  5 bad or good inputs, each failing or passing as it should

Before and after
----------------

Release 1.3's figures are those of its record (runs/release_1_3.rst); the ECO's come from the sign-off run and the project's checks above, measured by the same scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - release 1.3
     - release 1.4 (ECO)
   * - setup, func, slow
     - at least +0.946 ns
     - +1.291 ns
     - +1.291 ns
   * - hold, fast
     - at least +0.05 ns
     - +0.060 ns
     - +0.060 ns (the flags' read multiplexer into ``s_axil_rdata[2]``)
   * - setup / hold through the change
     - at least +0.946 / +0.05 ns
     - 
     - +4.875 / +0.060 ns
   * - hold between the clocks, fast, clk to s_axil_aclk / s_axil_aclk to clk
     - at least 0.188 / 0.287 ns
     - 0.257 / 0.383 ns
     - 0.252 / 0.392 ns
   * - clk register skew, slow
     - as in release 1.3
     - 0.455 ns
     - 0.456 ns
   * - s_axil_aclk insertion against clk's, slow
     - within 0.3 ns
     - +0.170 ns
     - +0.188 ns
   * - port skew (sign-off), clk / s_axil_aclk, slow
     - at most 0.5 / 0.6 ns
     - 0.176 / 0.066 ns
     - 0.176 / 0.565 ns (the flags, clocked early)
   * - stage balance
     - as in release 1.3
     - 1.384 ns
     - 1.383 ns
   * - static IR drop
     - within 1% of release 1.3's
     - 0.046%
     - 0.046%
   * - idle ratio, typical
     - within 1% of release 1.3's
     - 6.45%
     - 6.54% (+1.4% of the figure)
   * - busy standard-cell power, typical (idle-power check)
     - within 1% of release 1.3's
     - 27.222 mW
     - 26.960 mW (-1.0%)
   * - power, func, typical workload (sign-off)
     - 
     - 63.355 mW
     - 63.365 mW
   * - scan chains
     - 
     - 8, chain 7 240 flops
     - 8, chain 7 242 flops
   * - cells added, removed, resized, moved
     - none
     - 
     - none (nets rerouted 42)
   * - standard-cell area
     - 
     - 582,098 um2
     - 582,098 um2
   * - wire length
     - 
     - 1,806,320 um
     - 1,807,891 um
   * - mutants, all / control
     - 85% / 70%
     - 86.7% / 90.0%
     - 86.7% / 90.0%
   * - coverage, lines / branches
     - 90%
     - 100% / 99.45%
     - 100% / 99.46%

Margins away from the change
----------------------------

``make eco-margins`` times every endpoint of the base and of the ECO layout at the slow corner (setup) and the fast corner (hold), each in a session of its own on sign-off's capacitance scaling, and compares the endpoints whose worst path passes through no cell of the change, no rerouted net and no clock net below the flags' tap (239 ``s_axil_aclk`` registers are clocked through ``net12172``). The target is 10 ps. It is missed:

.. code-block:: text

   slow: 11695 base endpoints, 888 through the change, 10813 compared
     g_lane[1].u_bank.u_macro/A_DIN[3] (clk): 7.7092 -> 7.6600 ns
     u_fill.g_lane[1].beat[8]_reg/D (clk): 6.2465 -> 6.2124 ns
     g_lane[1].u_bank.u_macro/A_DIN[17] (clk): 7.3128 -> 7.2845 ns
     g_lane[1].u_bank.u_macro/A_DIN[9] (clk): 7.8447 -> 7.8172 ns
     u_sequencer.saturated[12]_reg/SCD (clk): 8.3607 -> 8.3334 ns
   slow: largest difference away from the change 49.2 ps (limit 10 ps)
   FAIL: 14 endpoints away from the change moved by more than 10 ps
   fast: 11689 base endpoints, 887 through the change, 10808 compared
     g_lane[1].u_bank.u_macro/A_DIN[3] (clk): 0.5529 -> 0.5670 ns
     g_lane[1].u_bank.u_macro/A_DIN[9] (clk): 0.5145 -> 0.5238 ns
     u_fill.g_lane[1].beat[8]_reg/D (clk): 0.2541 -> 0.2632 ns
     g_lane[1].u_bank.u_macro/A_DIN[17] (clk): 0.6281 -> 0.6348 ns
     u_sequencer.slot[1]_lane0_reg/D (clk): 0.3953 -> 0.4013 ns
   fast: largest difference away from the change 14.1 ps (limit 10 ps)
   FAIL: 1 endpoints away from the change moved by more than 10 ps

The 14 setup endpoints lie in lane 1 and the sequencer beside grid11, at 6.2 to 8.4 ns of slack, and lost 11 to 49 ps: their arrival rose by coupling to the new wires and to the moved neighbours (``g_lane[1].u_lane.word_e3[5]`` among them), and the bank's required time by the same on its clock net. The one hold endpoint gained 14 ps. Before the clock-path exclusion, 372 more endpoints moved, by the flags' clock tap (a new ``sg13g2_buf_4`` and 129 um of wire on ``net12172`` move the registers below it 33 to 46 ps later at the slow corner) and by the reset synchronizer's output net ``u_regs.reset_n``, whose extracted capacitance rose from 0.100 to 0.120 pF by coupling, 96 ps later at the bypass multiplexer ``_26851_`` on the recovery paths (17 ns of slack). Holding the neighbouring wires did not route (above). A scratch build with the flags' ``sg13g2_buf_4`` on ``net12772`` instead, below the padding buffers beside ``clock_tree_954`` (the stage of d88339e with that net forced, in ``build/eco_tap``, not committed), clocked the flags at 3.641 ns slow and 1.508 ns fast, with the others, and gave +0.138 ns of hold through the change; but only 7 registers are then clocked through the change, and 228 endpoints at the slow corner moved by more than 10 ps (65.6 ps at most), most of them the reset recovery paths behind ``u_regs.reset_n``. It was not taken further.

What failed or went unchecked
-----------------------------

- The margin bound of 10 ps away from the change is missed (above).
- Every other wire was not held: the router moved 5 neighbouring nets.
- The flags keep their spare names (``spare_grid11_sdfrbpq_1_1`` is ``WRITE_ERROR``, ``spare_grid11_sdfrbpq_1_0`` is ``READ_ERROR``), so the floorplan and scan check, which skips the ``spare_`` prefix, counts them among the 951 skipped spare cells and not among the 5,206 scan flops. The scan shift simulation and sign-off's equivalence check them.
- The idle ratio rose from 6.45% to 6.54% at the typical corner (1.7639 mW idle against 26.9597 mW busy, from 1.7551 and 27.2222 mW), over the target of 1% of release 1.3's figure, while busy power fell by 1.0%.
