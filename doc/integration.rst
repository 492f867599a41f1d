Daisy-DMAS integration notes
============================

``daisy_dmas`` is delivered as one flat hard macro of 2,301.60 x 1,855.98 um (4.272 mm2) on IHP SG13G2. These notes give what the chip needs to place it, feed it, clock it and time it. The ports and their behaviour are specified in the interface notes (Daisy-DMAS interface, Ports and Streams).

Hand-off views
--------------

The hand-off set of release 1.4 comes from its final layout, the metal-only change on release 1.3's (``build/eco/final.*``). ``make signoff`` writes it into ``build/eco/handoff/`` once the change is made, and ``make handoff HANDOFF_BUILD=build/eco`` writes it alone. Every view is read back before the set is accepted, and the sign-off summary (``build/eco/reports/own_checks.txt``) lists each file with its size and sha256. The folder also holds ``daisy_dmas.sha256`` for ``sha256sum -c``.

Release 1.3 is a new layout of release 1.2's function. The outline, ports, pins (names, layers, shapes and places) and pin order are release 1.2's, which sign-off's frozen check holds, so the chip's routing to the macro stands. Every cell inside has moved. The netlist holds 748 spare cells and 203 ties under the ``spare_`` prefix (Spare cells below), and the scan chains have a new order (Scan). The timing views, SDC and SPEF are those of the new layout.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``daisy_dmas.gds``
     - the layout
     - a copy of ``final.gds`` of the layout
   * - ``daisy_dmas.lef``
     - abstract with every signal pin, the VDD and VSS pins and the antenna areas of the signal pins
     - ``write_abstract_lef``, then ``flow/13_handoff_lef.py``
   * - ``daisy_dmas_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``
     - timing models of the functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs -55 C)
     - ``write_timing_model``, then ``flow/13_handoff_liberty.py``
   * - ``daisy_dmas_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - the same for the scan shift mode
     - as above
   * - ``daisy_dmas.v``
     - the final netlist, with fill and antenna diode cells
     - a copy of ``final.v`` of the layout
   * - ``daisy_dmas.spef``
     - the parasitics of the final layout
     - a copy of ``final.spef`` of the layout
   * - ``daisy_dmas_func_slow.sdc`` and the five others
     - constraints of one mode at one corner, with every port delay as a number
     - ``flow/13_handoff_sdc.tcl``

The LEF, every Liberty view and every SDC begin with a comment that names the scripts that wrote them and the final DEF of the layout with its sha256, because two builds of one commit write the same DEF but not the same database. The GDS, netlist and SPEF are byte copies of the layout's own files. The SPEF is written with a fixed ``*DATE`` (1 January 1970) and the GDS with zero library and structure dates, so two builds of one commit give the same hand-off set.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session with only its own corner loaded. With several corners in one session the fast view took the slow corner's clock-to-output delays, which would hide hold misses at the chip level. The slow and fast views and SDCs read the extraction as sign-off reads it, with every capacitance scaled by 1.12 at the slow corner (maximum RC) and by 0.88 at the fast one (minimum RC), and the typical ones read it as written. ``daisy_dmas.spef`` is that extraction unscaled, so a chip that times the block flat should scale it the same way (its ``*C_UNIT`` line).

- The models carry no on-chip variation. ``write_timing_model`` gives the same arcs with and without the SDC's 5% derates, and setup and hold are single values that ignore the input slew. The chip applies its own derates on top.
- The models are written without the SDC's port driving cell, because ``write_timing_model`` would otherwise count the driver's delay into every arc. The chip's own drivers are timed in its context.
- VDD and VSS are ``pg_pin`` groups (primary power and primary ground) with a ``voltage_map`` of the corner's supply and 0 V, and every signal pin names them as its related power and ground pins. The netlist has no supply ports.
- The cell area is the macro's outline, 4,271,724 um2. ``write_timing_model`` gives the sum of the cell areas, which a floorplan cannot use.
- Ports that the interface notes define as unused (bit 7 of each delay byte, delay bytes 6 and 7, address bits 1:0) or constant (bit 0 of BRESP and RRESP, RDATA 31:17) have pins but no arcs. ``scan_en`` and ``scan_mode`` have pins but no arcs in either mode, because each mode holds them constant.

The scan chains appear in both modes. Setup and hold on ``scan_in`` and clock-to-output on ``scan_out`` are already in the functional views, since the kit's scan flops put no condition on the setup and hold checks of their scan input. The shift views differ in the resets: with ``scan_mode`` high the core reset bypasses its synchronizer, so ``rst_n`` gets a setup arc to ``clk`` that the functional views do not have. The chip times its shift mode with the shift views.

Constraints
~~~~~~~~~~~

The committed SDC counts the port budgets from the mean clock arrival at the port registers, through the procedures of the sign-off command (``at_mean_arrival``), which the chip does not have. The hand-off SDC gives each port delay as a number instead. An input delay is the committed budget plus the clock's arrival at the register that ``at_mean_arrival`` chose, and an output delay is the budget minus that arrival. OpenSTA takes the late arrival for ``-max`` delays and the early one for ``-min``, and so does the hand-off SDC. The arrivals differ between corners, so there is one SDC for each mode and corner. Its header names the reference register of each clock and both arrivals. The clocks are propagated, and every other constraint is that of the committed SDC.

These constraints time the block on its own, as its sign-off does. They are not chip-level constraints.

LEF antenna areas
~~~~~~~~~~~~~~~~~

- ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``, as in the kit's cell LEF) is the sum of the gate areas of every cell pin on the port's net inside the block.
- ``ANTENNADIFFAREA`` is the diffusion area of the cell pin that drives the net, plus that of any ``sg13g2_antennanp`` diode on it.
- Both are given on the layer of the pin's own shapes, Metal2 on the south edge and Metal3 on the west and east edges. A pin whose net reaches both gets both.
- The 26 inputs that the block does not read connect to no cell and carry no antenna value.
- The LEF gives no partial metal areas, so the chip's antenna check counts only its own wiring up to the pin.

Read-back checks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - fails on
   * - LEF
     - OpenROAD's LEF reader, beside the final database
     - a reader warning, a size other than the die's, a port without a pin or shape or with another use, a missing supply pin, an antenna area that differs from the layout's by more than 0.0001 um2 or lies on another layer
   * - Liberty
     - OpenSTA
     - any warning, a port without a pin, a clock without setup, hold and clock-to-output arcs, a missing ``pg_pin`` or ``voltage_map``, a supply at another voltage, a signal pin without both related pins
   * - SDC
     - a fresh OpenSTA session with only the kit's Liberty, the hand-off netlist, SPEF (scaled for the corner) and that SDC
     - any warning or error while these are read, an unclocked register or unconstrained endpoint other than the 100 spare flops' tied pins, a port without a delay other than the two resets (which keep their ``set_max_delay`` bound), a port group's worst setup or hold slack more than 1 ps from the committed SDC's on the final layout
   * - SDC, slow and fast
     - the repair stages' one-corner session (``flow/corner_timing.tcl``), which the correlation check holds to sign-off's timing
     - a port group's worst setup or hold slack in the hand-off SDC's session more than 1 ps from that session's, as on an extraction read at nominal capacitance
   * - the set
     - ``flow/13_handoff_list.py``
     - a missing or empty file, a file that is not part of the set, a GDS, netlist or SPEF that differs from the layout's own file

The port groups of the SDC check are ``s_axis_sample_*``, ``s_axis_delay_*``, ``m_axis_pixel_*``, ``s_axil_*``, ``scan_*`` and ``rst_n``, each from its inputs to registers and from registers to its outputs. Both slacks of each group are written to ``reports/handoff_sdc_MODE_CORNER.txt`` and, against the repair stages' session, to ``reports/handoff_corner_MODE_CORNER.txt`` of the layout's build folder. They differ by at most 0.1 ps, the rounding of the written delays. ``make handoff-cases`` sees every check fail once on a view spoiled by its case in ``tests/cases/``.

Placement and pins
------------------

- The macro is placed unrotated (R0 or MX). Its signal pins are on Metal2 (south edge) and Metal3 (west and east edges).
- Both input streams enter on the west edge, the pixel stream leaves on the east edge, and AXI4-Lite, both clocks, both resets and scan enter on the south edge through the gaps between the banks.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um from the die's lower left corner)
     - ports
   * - west
     - Metal3
     - 196
     - y = 437.6 to 1,428.8
     - ``s_axis_sample_*`` (130), ``s_axis_delay_*`` (66)
   * - east
     - Metal3
     - 35
     - y = 835.0 to 1,267.6
     - ``m_axis_pixel_*``
   * - south, west gap
     - Metal2
     - 100
     - x = 745.4 to 802.6
     - ``s_axil_*``, ``s_axil_aclk`` (x = 765.6), ``s_axil_aresetn``
   * - south, east gap
     - Metal2
     - 20
     - x = 1,498.6 to 1,507.7
     - ``clk`` (x = 1,503.4), ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - top
     - TopMetal1
     - 2
     - the straps
     - ``VDD``, ``VSS``

- The block routes its signals on Metal1 to Metal5. Its grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip and may cross the whole macro.

Power
-----

VDD and VSS are the vertical TopMetal1 straps and the ring. The chip joins them from TopMetal2 through TopVia2 over the straps. Where two TopMetal2 lines wider than 5 um run side by side for more than 50 um, they must stay 5 um apart (the kit's TM2.bR), straps and rings included. The block has no TopMetal2 of its own, so the rule falls only on the chip's grid above it.

The static IR drop of the chip and the block together must stay within 2% per rail. The block's own drop, at the sustained workload's power (63.4 mW at the typical corner) with ideal supplies on its 71 TopMetal1 pin shapes of each rail, is 0.550 mV, or 0.046% (sign-off, record run of commit 9dfea02; release 1.2: 0.475 mV). That leaves about 1.95% of the budget to the chip's grid down to those pins.

Power figures
~~~~~~~~~~~~~

Idle and busy power of the standard cells, from the testbench's workload run (``test=workload``) on the final netlist: the idle window is the block configured and started, waiting for a tile, and the busy window is the sustained workload (``make idle-power`` on the release 1.3 layout, record run of commit 9dfea02). Each corner is timed in its own OpenSTA session with that corner's views and the final SPEF, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - clock network
     - registers
     - logic
     - standard cells
     - SRAMs
     - idle ratio
   * - slow
     - idle
     - 1.123 mW
     - 0.274 mW
     - 0.013 mW
     - 1.410 mW
     - 0.024 mW
     - 6.34%
   * - slow
     - busy
     - 6.520 mW
     - 11.864 mW
     - 3.842 mW
     - 22.225 mW
     - 27.165 mW
     - 
   * - typical
     - idle
     - 1.424 mW
     - 0.328 mW
     - 0.003 mW
     - 1.755 mW
     - 0.004 mW
     - 6.45%
   * - typical
     - busy
     - 8.305 mW
     - 14.056 mW
     - 4.861 mW
     - 27.222 mW
     - 35.882 mW
     - 
   * - fast
     - idle
     - 1.776 mW
     - 0.401 mW
     - 0.007 mW
     - 2.184 mW
     - 0.011 mW
     - 6.48%
   * - fast
     - busy
     - 10.455 mW
     - 17.138 mW
     - 6.105 mW
     - 33.698 mW
     - 47.613 mW
     - 

Every figure is an estimate. The activity comes from a zero-delay simulation, which has no glitches, so the logic column is low most of all. The SPEF has one extraction corner, used at all three. The SRAM column rests on the SRAM Liberty's own power model, and the fast corner pairs the cells at -40 C with the SRAMs' nearest view at -55 C. The idle ratio is the standard cells' idle power against their busy power, and the specification's limit is 15%. Sign-off's own power analysis of the workload at the typical corner gives 63.36 mW in total on release 1.3's layout, of which 35.91 mW in the SRAMs and 8.30 mW in the clock network (record run of commit 9dfea02; release 1.0: 67.17 mW and 12.17 mW).

Clocks
------

``clk`` (100 MHz) and ``s_axil_aclk`` (50 MHz) must come from one source with aligned rising edges, because the paths between them are timed as synchronous single-cycle paths. Inside the block the ``s_axil_aclk`` tree's insertion delay is matched to ``clk``'s within 0.3 ns at every corner, so the chip balances the two clocks to the same arrival at the pins.

The insertion delays below run from each clock pin to the clock pins of its registers, on the extracted final layout with the functional constraints and sign-off's extraction scaling (1.12 slow, 0.88 fast), and are the mean of the early and late arrivals under the 5% derate (``make clock-report`` on the release 1.4 layout, release run of commit 0783865). The earliest ``s_axil_aclk`` registers are the two ``STATUS`` error flags, on their own branch (Spare cells).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` min / mean / max
     - ``s_axil_aclk`` min / mean / max
   * - slow (1.08 V, 125 C)
     - 3.092 / 3.345 / 3.577 ns
     - 2.904 / 3.469 / 3.533 ns
   * - typical (1.20 V, 25 C)
     - 1.909 / 2.052 / 2.223 ns
     - 1.794 / 2.145 / 2.190 ns
   * - fast (1.32 V, -40 C)
     - 1.255 / 1.337 / 1.474 ns
     - 1.207 / 1.434 / 1.467 ns

The chip should balance each clock to its mean. The two pins stand about 740 um apart (Placement and pins), and the paths between the domains bound how far apart the chip may deliver their rising edges. ``s_axil_aclk`` may arrive at most 0.18 ns after ``clk`` at the pins, which is the hold slack from ``clk`` to ``s_axil_aclk`` at the fast corner (0.188 ns), and at most 0.28 ns before it, the hold slack the other way (0.287 ns). These two figures are those of release 1.0 and are kept: the release 1.4 layout has 0.233 ns of hold from ``clk`` to ``s_axil_aclk`` and 0.413 ns the other way at sign-off's fast corner (``make clock-report``, release run of commit 0783865), so the same tolerance holds with margin. Both figures already contain the block's 0.05 ns hold uncertainty, and the setup slacks between the domains are at least 6.37 ns at every corner. They are part of the hand-off: the flow repairs hold between the clocks against them (``flow/clock_tolerance.tcl``), and the clock report fails when the fast-corner slacks fall below 0.188 and 0.287 ns.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through two-flop synchronizers in the ``s_axil_aclk`` domain. Both clocks must run while a reset is low, for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``s_axil_aresetn``
     - 2 cycles of ``s_axil_aclk`` (40 ns)
     - the register file, the AXI4-Lite slave and the core
   * - ``rst_n``
     - 4 cycles of ``s_axil_aclk`` (80 ns)
     - the core only, the register file keeps its contents

Each reset may be applied alone or together with the other. ``rst_n`` alone leaves the configuration intact, so the chip can abort a frame without reloading the coefficients. While the core is in reset, AXI4-Lite writes are held off (AWREADY and WREADY low) and reads are served. Writes are taken again two ``s_axil_aclk`` cycles after the core reset request falls. No stream port accepts a transfer while the logic behind it is in reset, and a reset in mid-frame discards every sample, delay word and pixel in flight. The full sequence is in the specification (Daisy-DMAS specification, Resets).

In scan mode (``scan_mode`` high) both synchronizers are bypassed, and each domain is reset directly from its pin.
Port budgets
------------

The block keeps the specification's external delays. The time that is left inside the block is:

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - inside the block
   * - sample stream (west)
     - 5.0 ns
     - 4.7 ns
   * - delay stream (west)
     - 3.5 ns
     - 6.2 ns
   * - pixel stream (east)
     - 4.0 ns
     - 5.7 ns
   * - AXI4-Lite (south)
     - 9.0 ns
     - 10.4 ns

Every output is driven by a register. The incoming ready signals (pixel TREADY, BREADY and RREADY) feed the next state of those registers directly, so they use part of their input budget inside the block.

Registers
---------

The register file is specified in the interface notes (Daisy-DMAS interface, Registers). Its map, for the chip's software:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x00
     - ``CONTROL`` (bit 0 ``START``)
     - W
   * - 0x04
     - ``STATUS`` (bit 0 ``BUSY``, bit 1 ``WRITE_ERROR``, bit 2 ``READ_ERROR``, release 1.4)
     - R
   * - 0x08
     - ``SIGNAL_COUNT``
     - RW
   * - 0x0C
     - ``SHIFT``
     - RW
   * - 0x10
     - ``STRIP_TILES``
     - RW
   * - 0x14
     - ``FRAME_TILES``
     - RW
   * - 0x18
     - ``SATURATED``, the clamped pixels of the current or last frame (release 1.2)
     - R
   * - 0x20 to 0x3C
     - ``COEF0`` to ``COEF7``
     - RW

The bus bridge in front of the block does not pass BRESP or RRESP on, so from release 1.4 the firmware sees a refused access in ``STATUS``. ``WRITE_ERROR`` is set by every write answered SLVERR (an unmapped or read-only address, a partial strobe, the core in reset, a write while ``BUSY``, a value out of range) and ``READ_ERROR`` by every read of an unmapped address. Both stay set until the next read of ``STATUS``, which returns them and clears them. A refusal on the same edge as that read is kept for the read after it. Both are cleared by ``s_axil_aresetn`` and kept through ``rst_n`` alone. A driver that checks a sequence of writes can therefore write them all and then read ``STATUS`` once; a read of ``STATUS`` for ``BUSY`` alone also clears the flags, so a driver that polls ``BUSY`` should keep the two bits that it reads.

Scan
----

Eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``s_axil_aclk``. ``scan_en`` selects shift and enables every clock gate, and ``scan_mode`` bypasses both reset synchronizers. Both clocks shift at 25 MHz.

Each chain is stitched by location after placement. The final netlist gives its order, from the ``SCD`` pin of each scan flop to the ``Q`` of the one before it. The stitching stage writes it to ``build/flow/reports/scan_order.txt``. The table gives the chains of release 1.3 (record run of commit 623e755). Release 1.2 had 706, 707, 724, 707, 708, 707, 707 and 240 flops on chains 0 to 7.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - first flop
     - last flop
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 709
     - ``g_lane[1].u_lane.offset[6]_reg``
     - ``u_fill.g_lane[0].writing_reg``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 709
     - ``u_fill.g_lane[1].beat[47]_reg``
     - ``u_fill.accept_beat[2]_reg``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 710
     - ``g_lane[0].u_lane.root_e6[3]_reg``
     - ``u_sequencer.slot[0]_lane4_reg``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 709
     - ``g_lane[4].u_lane.magnitude_e7[1]_reg``
     - ``u_sequencer.stage_valid[4]_reg``
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 710
     - ``u_fir.history[2]_reg``
     - ``u_finalize.valid_1_reg``
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 709
     - ``u_finalize.difference_4[5]_reg``
     - ``u_fir.in_ready_reg``
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 710
     - ``u_fir.history[640]_reg``
     - ``m_axis_pixel_tdata[15]_reg``
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``s_axil_aclk``
     - 240
     - ``s_axil_rdata[16]_reg``
     - ``u_regs.done_seen_reg``

A full load or unload takes 710 shift cycles (724 in release 1.2). ``scan_mode`` is held high throughout a test and ``scan_en`` high while shifting. Each ``scan_out`` comes from its chain's last flop.

Spare cells
-----------

The layout holds 748 spare cells in 36 groups under the ``spare_`` prefix, for a later change of the function in the metal layers alone (Daisy-DMAS specification, Spare cells). Their inputs are tied low to 203 ``spare_*_tielo_*`` cells and their outputs are open, so they draw only leakage. The 100 spare flops have their clock pins tied, and a chip-level ``check_setup`` lists their CLK pins as unclocked. They are on no scan chain and no clock tree. The group table (name, place, cells) is runs/spare_groups.txt.

Release 1.4 uses 16 of them for the ``STATUS`` flags (eco/change_table.txt): 12 logic gates, a ``sg13g2_buf_4``, a delay cell and the 2 flags, from the register file pack and the group grid11. It differs from release 1.3 in Metal1 to Metal5 and Via1 to Via4 alone: every cell and its place, the fill, the pins, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.3's, which sign-off's frozen check holds. The flags are on chain 7, between ``s_axil_rdata[12]_reg`` and ``s_axil_rdata[8]_reg``, which makes that chain 242 flops long; a pattern set for release 1.3 needs the two bits added. The chip's timing views and SPEF of release 1.4 replace release 1.3's, since 37 nets were routed or given branches and the router moved 5 neighbouring wires. The LEF keeps release 1.3's pins shape for shape, and its routing obstructions change with the wires (runs/release_1_4.rst).

Timing exceptions
-----------------

The block has no multicycle path and no false path between registers. Every exception in the constraints is listed here.

.. list-table::
   :header-rows: 1

   * - constraint
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - functional mode holds the scan controls inactive, and shift paths are timed in the shift mode
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - shift
     - shift mode holds the scan controls active, so only the chains and the reset bypass are timed
   * - ``set_max_delay 10.0 -ignore_clock_latency -from`` ``rst_n`` and ``s_axil_aresetn``
     - both
     - the resets are asserted asynchronously and released through synchronizers, so no clock edge applies to them, and their wire to the synchronizers is bounded at one core period instead
   * - ``set_false_path -hold -from`` ``rst_n`` and ``s_axil_aresetn``
     - both
     - the bound above is the only check that applies to an asynchronous reset, and hold has no edge to refer to

At the chip, the resets need only their minimum length and the bound above. Their release is synchronized inside the block.

What the views leave out
------------------------

- The Liberty views carry no on-chip variation, and their setup and hold values ignore the input slew (Timing models above).
- The Liberty views have no power data. The block's power figures are in the table below, from the layout's own analysis.
- The LEF gives no partial metal areas for the antenna check (LEF antenna areas above).
- The hand-off SDCs time the block alone, with ideal drivers and loads taken from the committed constraints. They are not chip-level constraints.
- There is no view for scan capture (``scan_mode`` high, ``scan_en`` low). Its paths between registers are those of the functional mode, and the reset bypass is timed in the shift views.
