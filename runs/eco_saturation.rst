Clamped-pixel count as a functional ECO
=======================================

Release 1.2 adds the ``SATURATED`` register (0x18) to the routed layout of release 1.1, commit 41929e9. The base's RTL, testbench and scripts are unchanged, so make still rebuilds its final database. eco/rtl.patch, eco/model.patch and eco/tb.patch are applied by ``make eco-src`` to a copy in build/eco/src, and ``make eco-synth`` synthesizes the copy with the base's script and settings. ``make eco`` then changes the base's final database in four stages, each with its database: the patch analysis (flow/eco_netlist.py), the netlist change and placement (flow/eco_place.tcl), the routing (flow/eco_route.tcl) and one timing round (flow/eco_timing.tcl), then a reroute of what that round changed (flow/eco_route.tcl again, which hands the database on when the round changed no net, as on the release 1.2 layout) and the base's own fill and GDS scripts.

Patch
-----

The patch adds two registers to finalize, a 17-bit count with its clock gate in the sequencer and the ``SATURATED`` word in the read multiplexer of the register file.

- ``u_finalize.upper_ones_5`` tells whether the bits above the truncated quotient are all ones. It is taken from bits 17 + ``SHIFT`` up of the difference, so its cone is a prefix AND and a 32-way multiplexer, not a second shifter.
- ``u_finalize.clamp_6`` is the one-cycle clamp strobe, registered from the fifth stage.
- ``u_sequencer.saturated`` counts the strobes on the ungated ``clk`` and is cleared by the frame start.
- ``s_axil_rdata[16]_reg`` is new, since release 1.1 drives that port from a tie.

The analysis of the new synthesis, written before the ECO's first run of the placement stage (build/eco/reports/eco_patch.txt):

.. code-block:: text

   base netlist 18753 cells, new netlist 18944 cells, difference +191
   new registers 20: s_axil_rdata[16]_reg u_finalize.clamp_6_reg u_finalize.upper_ones_5_reg u_sequencer.saturated[0..16]_reg
   changed registers 17: s_axil_rdata[0..15]_reg s_axil_rresp[1]_reg
   new clock gates 1: _26917_ (17 registers)
   cone cells 334
   cone leaves 246: port 6, register 240
   ports driven by new registers: s_axil_rdata[16]
   patch cells 355 (cone cells, new registers and clock gates)

The changed registers are listed in eco/changed_registers.txt from the RTL patch: the read data and response registers, whose multiplexer gains the word. Sign-off's equiv and rtl checks prove every other register unchanged. The whole-netlist difference (+191) is not the patch's size, because ABC maps the whole design again and the counts of most masters change. The ECO's own target on the cells that it adds is therefore set from the 355 patch cells: at most 710 (signoff/daisy_dmas_eco.toml, ECO SIZE).

Netlist change
--------------

The placement stage reads the patch description and the base's final database, removes the fill, and then:

- creates the 20 new registers as scan flops under their synthesis names and the 334 cone cells under theirs behind an ``eco_`` prefix, and connects each cone input to the base net that drives it (a register's output by name, an input port after its buffer);
- gives each changed register's input the new cone, on the net ahead of any buffer or delay cell that sits alone in front of its D pin, so the base's hold cells stay;
- moves the buffer of ``s_axil_rdata[16]`` from its tie to the new register;
- sweeps what is left without a load: 200 base cells, 170 gates of the old read multiplexer and 30 of its repair buffers (eco_removed.txt, the frozen table's except list, written by flow/eco_except.py);
- copies the count's clock gate with its enable cone, its test enable on the nearest ``scan_en`` leaf and three cluster buffers of ``sg13g2_buf_4`` for its 17 registers, and hangs every other new register on the nearest cluster of its clock with fewer than 8 sinks;
- gives each new register a reset from the nearest leaf of its reset tree, or the nearest base tie with room for a register without a reset;
- restitches the chains: the count's 17 flops join chain 2, ``clamp_6`` and ``upper_ones_5`` chains 3 and 4, and ``s_axil_rdata[16]`` chain 7;
- legalizes the new cells with every base cell locked, then repairs the fanout of the copied cones (20 nets, 46 buffers) and the hold of the new paths (30 delay cells) on placement estimates, with 0.15 ns more uncertainty on the paths from clk to s_axil_aclk than the flow's tolerance, since the estimates read those 0.08 to 0.11 ns better than the routed layout (attempt 11), and legalizes again.

Release 1.2 layout
------------------

The layout of release 1.2 is attempt 12 below, built by make from the scripts of commit 0b5e41c (runs/release_1_2.rst gives its two clean builds and the record run). From the ECO's sign-off run (``signoff run signoff/daisy_dmas_eco.toml``):

.. code-block:: text

   cells_added 434 (target at most 710)    cells_removed 200    cells_resized 0    cells_moved 0
   nets_rerouted 1097                       router_violations 0  drc_violations 0
   setup_slack_ns 1.125642 (func, slow)     hold_slack_ns 0.062371 (fast)
   cell_area_um2 565918.6                   power_mw 63.494      port_skew_ns 0.374

The ECO's own cells are the 20 new registers, the 334 cone cells, the clock gate and its three cluster buffers, the 46 fanout buffers and the 30 hold delay cells of the placement stage, and the routing stage's antenna diodes (190 in the final DEF against the base's 183); sign-off's count of 434 was not split further. The 200 removed cells are the base's read multiplexer and its repair buffers, each named in the frozen table's except list. No base cell moved or changed its master. The routing stage drew 707 nets again, 434 of them new (``nets rerouted: 707, of them new: 434``); sign-off counts 1,097 nets whose wires differ from the base's, since the router also moves neighbours.

Release 1.1 loose ends
----------------------

The release 1.1 records left four moves untraced. Release 1.0 (commit 4cd99f8) was rebuilt from a clean clone, and its clock report, stage balance and sign-off timing group gave its recorded figures exactly (final DEF ``4ccfe716...``). Release 1.1's figures are those of its release run. Paths were read with OpenSTA on copies of both final databases. Nothing was changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - cause
   * - port skew, sign-off's figure
     - 0.165 ns (clk)
     - 0.366 ns (s_axil_aclk, limit 0.6 ns)
     - the figure is the larger of the two clocks'. clk's own went from 0.165 to 0.187 ns. s_axil_aclk's went from 0.156 to 0.366 ns: its 17 ungated handshake registers sit 0.35 ns ahead of the 222 behind leaf gates, since the cluster tree does not balance them and the skew balance starts only from the clk port, where release 1.0's tree builder inserted 4 delay buffers (``[INFO CTS-0036]  inserted 4 delay buffers``)
   * - clk register skew, slow
     - 0.358 ns
     - 0.406 ns
     - 0.139 ns after the skew balance, 0.291 ns after the 1,158 ``sg13g2_buf_2`` delay cells are legalized and their chains spread, and routing adds 0.12 to 0.13 ns in both releases. The pair is ``u_fill.g_lane[0].beat[0]_reg`` (no delay cell, 3.339 ns) and ``u_accum.hold_root[12]_reg`` (22 delay cells, 3.745 ns)
   * - stage balance
     - 0.653 ns
     - 0.973 ns
     - the earliest stage, E4-E5 of lane 1, launches 0.22 ns later. The latest, E3-E4 of lane 5 (8.612 to 9.196 ns), runs through cells placed as in release 1.0, whose weak drivers (``_18688_``, ``_24467_``, ``_24469_``) drive 500 to 650 um nets that picked up 20 to 40 fF from new neighbours, a ``scan_en`` branch among them
   * - tie cells from detailed placement on
     - 6,336 to 6,328
     - 1,776 to 1,774
     - the two ties go at scan stitching, not detailed placement: the stitching stage hands each ``scan_out`` buffer's input to its chain's last flop and deletes a tie left without a load. Release 1.0 had one tie for each of the eight buffers, so 8 went. Release 1.1 had shared them into two, so 2 went. No fix is needed

A fix of the s_axil_aclk port skew and of the clk register skew belongs to the tree stage of a later base release: balance from the s_axil_aclk port as well, and balance again after the delay cells are legalized. The stage balance could be recovered by resizing those drivers in an ECO, which this release does not do. The README and the before-and-after table of runs/power_recovery.rst named release 1.1's port skew as clk's against 0.5 ns; the README now says which clock sets it.

Attempts
--------

Each attempt below decided something. The trials ran the stage scripts by hand in scratch folders on the base database of release 1.1, with eight router threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - what was run
     - what it showed
     - what followed
   * - 1
     - edits, sweep, placement and routing in one session, under ``global_route -start_incremental``
     - ``Signal 11 received`` in ``grt::GlobalRouter::updateDirtyRoutes`` at ``global_route -end_incremental``
     - the edits go to a placement stage of their own, whose nets and cells may be removed, and routing runs in a second session
   * - 2
     - routing session without the base's global-routing layers and adjustments; reset and scan enable sinks on the nearest net of their tree with room
     - 18 shorts after detailed routing, all on Metal5 against the supply straps above bank 1 (``net:VDD net:core_rst_n``, ``net:reset_buffer_14_net``, ``net:net11283``), which the stubborn-tile iterations did not mend
     - new sinks only on tree leaves, so no trunk is drawn again; the base's layers and adjustments set before the incremental routing
   * - 3
     - as 2, and Metal5 over every SRAM given no capacity to the global router
     - still 67 violations in the stubborn iterations. 92 new cells had been legalized into the channel between banks 0 and 1, inside the soft blockage over the bank row, which the legalizer ignores
     - first places that fall in a bank row's blockage moved to its nearer edge plus 10 um
   * - 4
     - as 3, with the first places moved
     - detailed routing clean in 13 iterations, then ``some nets are left unrouted``: 669 nets, every net of the placement stage (``[WARNING ODB-0232] Net eco_clock_gate_1_net is not routed``)
     - the routing script builds each new net again while the router listens, under a temporary name, and gives it back its name after the global routing
   * - 5
     - as 4, with the cones of the first patch (646 cells, 666 patch cells)
     - routed clean. Timing on sign-off's scaling: ``u_finalize.clamp_5_reg/D`` at -2.42 ns, and the base's ``in_range_5`` at +0.83 ns and ``increment_5`` at +0.93 ns, below the kept +0.946 ns. The first patch took the strobe from the fourth stage, so its cone held a second copy of finalize's 50-bit shifter, whose new loads slowed the base's own
     - the RTL patch takes the strobe from fifth-stage registers and one new register of the bits above the quotient, from the difference itself (334 cone cells)
   * - 6
     - the timing round on the routed layout, extracted in the same session
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 49 nets at the SRAM pin edges: extraction had dropped the router's patches
     - each stage extracts after it writes its database, and the next reads that SPEF
   * - 7
     - repair and rerouting in one session with both corners loaded
     - the router ran on about 1.4 threads, 8 minutes an iteration (``cpu time = 00:11:43, elapsed time = 00:08:09``)
     - rerouting handed to the routing script in a session of its own
   * - 8
     - the reroute of 76 repaired nets in a session of its own
     - still 8 minutes an iteration, from 5,477 violations to 2,266 after four iterations. The 50 buffers of ``repair_design`` (21 nets over the fanout limit) sat at x 800 to 1,000 um and y 412 to 500 um, the band above bank 1 where its pins leave
     - first places 40 um clear of the bank rows
   * - 9
     - as 8, with the first places 40 um clear
     - the first routing converged faster, but the reroute of 74 repaired nets rose from 995 to 3,816 violations within iteration 0, again at about 8 minutes an iteration. The buffers and the 3 hold cells went to the same band, beside the base's register logic that their nets join
     - the fanout of the copied cones and the hold of the new paths repaired on placement estimates in the placement stage, so that one routing draws everything
   * - 10
     - the first complete layout: make eco from the scripts of 9a74905, then ``signoff run signoff/daisy_dmas_eco.toml --record`` and every own check on it
     - SIGNOFF PASS (30 passed, cells_added 414 of at most 710, cells_removed 200, cells_resized 0, cells_moved 0, nets_rerouted 1,060, setup +1.122 ns, hold +0.063 ns), every own check passed, but the clock report gave ``clk 4966 3.341 3.524 4.153 0.812`` at the slow corner: the count's registers sit 0.41 ns after the latest base register, behind the copied gate hung on a register cluster and its own cluster buffers
     - a copied gate takes its clock from the net of a base leaf gate of the same root (flow/eco_place.tcl, gate_clock_nets)
   * - 11
     - make eco with that change (commit e1823d4)
     - routed clean in 3,421 s, clk register skew 0.439 ns at the slow corner (``clk 4966 3.306 3.521 3.745 0.439``). The timing round read setup +1.131 ns and hold -0.003 ns (``s_axil_rdata[5]_reg/D`` from ``u_sequencer.saturated[5]_reg/Q``, -0.001 ns at ``[10]``), since the count's registers now launch 0.17 ns earlier into the read multiplexer, and added 10 delay cells; its ``repair_design`` also buffered the base net ``net10860`` (``fanout10861/X``, fanout 13 against 8, nine of them antenna diodes), which sign-off had passed in the base. The reroute of those 23 nets stood at 19 violations after 15 minutes of stubborn-tile iterations and was stopped
     - on that layout the placement stage's estimates were compared with the routed extraction: clk's tree is estimated 0.17 ns late at the fast corner (``saturated[5]_reg/CLK`` 1.488 against 1.320 ns), so clk-to-s_axil_aclk hold read 0.08 to 0.11 ns better on estimates (``s_axil_rdata[5]_reg/D`` 0.106 against -0.003 ns, ``[0]`` 0.224 against 0.142, ``[16]`` 0.314 against 0.218). The placement stage's hold repair now gives those paths 0.15 ns more uncertainty, and the timing round holds the nets that the ECO left as in the base
   * - 12
     - make eco from the scripts of 0b5e41c, in the working build and in two clean clones
     - the placement stage's hold repair added 30 delay cells (``Found 248 endpoints with hold violations``, ``-0.110 | -0.531 | s_axil_rdata[16]_reg/D`` at its start). Every one of them and the read registers lie at x 775 to 967 um, y 427 to 600 um, above bank 1, and the first detailed routing took 35 iterations to reach no violation (3,262 after the 0th, 21 after the 27th, mostly Metal2 shorts and spacing there), 6,479 s with one thread busy for most of it. The timing round found nothing to repair (``worst slack max 1.130``, ``worst slack min 0.063``, ``endpoints under 0.06 ns of hold: 0``, ``nets to reroute after repair: 0``), so the reroute passed the database on. Clock report on the routed layout: ``clk 4966 3.297 3.521 3.746 0.448`` at the slow corner; between the clocks at the fast corner 0.290 and 0.415 ns of hold
     - the layout of release 1.2 (below)

Timing correlation
------------------

The ECO's timing round reads the routing stage's extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads its own. ``make eco-correlation`` times the worst setup and hold path of each mode that the ECO's sign-off run names, again with the flow on the final layout and its scaled extraction, one mode and corner a session (flow/eco_correlation.py).

On the release 1.2 layout (attempt 12), with the sign-off run of that layout in the working build, every path agrees to the picosecond:

.. code-block:: text

   check  mode  corner  sign-off      flow    diff  endpoint named by sign-off; flow's own worst
   setup  func  fast      3.4013    3.4013 +0.0000  _26553_/GATE; _26553_/GATE 3.4013
   hold   func  fast      0.0624    0.0624 +0.0000  u_fir.hold_valid_reg/D; u_fir.hold_valid_reg/D 0.0624
   setup  func  slow      1.1256    1.1256 +0.0000  _26553_/GATE; _26553_/GATE 1.1256
   hold   func  slow      0.1086    0.1086 -0.0000  u_fill.g_lane[4].beat[105]_reg/SCD; u_fill.g_lane[4].beat[105]_reg/SCD 0.1086
   setup  shift fast      9.1241    9.1241 +0.0000  ANTENNA_78/A; s_axil_rdata[0]_reg/D 28.4423
   hold   shift fast      0.0624    0.0624 +0.0000  u_fir.hold_valid_reg/D; u_fir.hold_valid_reg/D 0.0624
   setup  shift slow      7.5929    7.5929 +0.0000  ANTENNA_78/A; s_axil_rdata[0]_reg/D 24.8675
   hold   shift slow      0.1087    0.1087 -0.0000  u_fill.g_lane[4].beat[105]_reg/SCD; u_fill.g_lane[4].beat[105]_reg/SCD 0.1087
   largest difference 0.0 ps over 8 paths

The first correlation runs read the SDC ahead of the extraction. The SDC's port delays refer to the register nearest each clock's mean arrival (``at_mean_arrival``), which it finds when it is read, so the flow's sessions took their reference register from unextracted clock arrivals and sign-off from extracted ones. On this layout that left the fast corner's worst hold, a path from ``m_axis_pixel_tready`` into ``u_fir.hold_valid_reg/D`` timed against the launch of ``u_fill.g_lane[5].beat[113]_reg``, at 0.0956 ns in the flow and 0.0624 ns in sign-off (33.2 ps), and the gating check of ``_26553_`` at the slow corner 4.7 ps apart. flow/eco_correlation.tcl and flow/eco_timing.tcl now read the SDC after the extraction. With that change the timing round of attempt 12 read ``worst slack min 0.060`` in place of 0.063, still had no endpoint to repair, and wrote the same database, and the final DEF stayed ``1c1d80af...``.

On the first complete ECO layout (attempt 10), with the SDC read first, the largest difference was 41.3 ps, on the same gating check of ``_26553_`` at the slow corner (sign-off 1.1220 ns, flow 1.1633 ns); that record named the via resistances of sign-off's extraction as a likely cause. The order of the SDC and the extraction is the cause found on attempt 12's layout; the first layout was not timed again.
