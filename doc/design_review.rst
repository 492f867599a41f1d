Design review
=============

The plan was reviewed against the statement of work before design work started, and a second set of cases was worked through it later. Each row gives the failing case found, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs (``test=...``) and are listed in the verification notes (Verification, Bench runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Metal1 and Metal5 both run horizontally, so a rail gets a via only where a strap lies on it. In a 90 um gap between banks about 41 of 51 VDD rails float.
     - serious
     - Via stacks from the Metal1 rails to vertical TopMetal1 straps, at a pitch that puts two straps of each net over every gap. Metal5 straps stay over the SRAMs and join TopMetal1.
     - the placed-design supply check in CI (``make ci-flow``), sign-off grid and ir, the power-grid picture runs/power_grid.png
   * - 2
     - ``s_axil_aresetn`` alone during pass 40 of a 4,096-signal tile returns count, shift and coefficients to defaults in mid-tile, masks every slot, and later writes get SLVERR while the engine stays busy.
     - serious
     - The core is reset by either reset. ``rst_n`` alone keeps the register file.
     - ``test=core_reset``, ``test=register_reset``, ``test=both_resets``
   * - 3
     - A partial slot (seven lanes at 4,096 signals, five lanes, or counts 1, 49 and 4,093 at six lanes) sends one lane's 16 beats back to back against four write cycles a beat.
     - serious
     - The fill lowers TREADY while the lane of the next beat is still writing, and the skid buffer holds the beat in flight.
     - ``test=counts`` (1, 49, 4,093, bit-exact)
   * - 4
     - Sized before the scan swap, the core came out at 2,215 um for a 2,236.5 um bank row.
     - serious
     - The core is sized with scan flops in place, gaps are sized from the south pins (about 70 um), and the floorplan stage checks the row against the core width.
     - the synthesis area record in runs/, the floorplan stage's row check, the floorplan and scan check in CI
   * - 5
     - Seven lanes make a row of four banks, 3,012 um, against a core of about 2,400 um.
     - moderate
     - The floorplan holds six lanes. Another count needs a floorplan of its own, reviewed first.
     - the lane-count decision record in runs/
   * - 6
     - After a frame's last delay word both streams are empty while 1,024 cycles of drain remain. Gates enabled by waiting stop the drain, and a configuration write is then applied to the rest of the tile.
     - moderate
     - Frames begin at START and ``BUSY`` lasts until the last pixel is accepted. Writes get SLVERR while ``BUSY``. Every root gate is enabled by its own unit's pending work.
     - ``test=registers`` (write during the last tile's drain), the idle window of ``test=workload``
   * - 7
     - At a count of 48 or less every tile is 1,024 cycles, and a rule that waits for the whole drain holds the delay stream on every tile.
     - moderate
     - The delay stream is held only where the next write would reach a pixel not yet drained, and the drain starts when the buffers switch.
     - ``test=single_pass`` (tile interval measured, pixel stream held not-ready)
   * - 8
     - A registered copy of the pixel stream's TREADY shows pixel *p* again after its transfer, so a tile has 129 beats and two TLASTs. BREADY and RREADY repeat responses the same way.
     - moderate
     - Outputs come from registers, and incoming ready signals feed those registers' next state directly.
     - ``test=ready`` (random ready on the pixel stream, B and R; 128 beats and one TLAST a tile)
   * - 9
     - A count of 0 gives zero passes and drains stale sums. A count of 8,191 wraps the 25-bit root sum.
     - minor
     - Out-of-range values get SLVERR and change nothing.
     - ``test=registers`` (0, 4,097 and 8,191 refused, read-back unchanged)
   * - 10
     - The bank read margin is about 1.5 ns, not 1.8 ns, once the scan flop's setup and a realistic clock slew are counted.
     - minor
     - The budget is restated. The read register sits under B_DOUT, and B_CLK must not arrive later than the read register's clock.
     - placed and routed timing of the bank read paths at the slow corner (runs/placement_trial.rst, runs/signoff_fifth.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - ``rst_n`` applied asynchronously to core registers that the register domain samples can change them inside the setup window of a refused write, so some coefficient bits load while BRESP says SLVERR.
     - serious
     - ``rst_n`` is sampled by a two-flop synchronizer in the ``s_axil_aclk`` domain. That domain clears ``BUSY``, ignores the core's toggles and holds off writes, and only then asserts the core reset. Writes are taken again two cycles after the core reset request falls.
     - ``test=core_reset``, ``test=both_resets``, the sign-off crossing check
   * - 12
     - A skid buffer on the delay stream takes a word one cycle after TREADY should have fallen at a pass boundary. The word then waits for its half, about 300 cycles, against a nine-cycle lane latency.
     - serious
     - The delay stream has no skid buffer. Its TREADY is a register computed from the next state, so a word is accepted only when it enters the lanes.
     - the lane-latency assertion in the RTL, ``test=stalls`` (pass and tile boundaries)
   * - 13
     - The plan never maps pixel *p* to a column and depth, so the delay source and the filter can disagree and filter eight depths of four columns as one column.
     - moderate
     - One mapping, :math:`p = 4d + c`, for the delay stream, accumulator, filter and pixel stream, and TUSER = 128 t + p.
     - the model's strip and frame cases, ``test=strips``
   * - 14
     - The filter's coefficient format, rounding and depth alignment are not defined, so a centre tap of 0x4000 gives 500 or 1,000 and the peak leaves seven depths late.
     - moderate
     - Q1.14 coefficients, rounding half up, saturation to 16 bits, and a causal filter whose output at depth *D* is centred on *D* - 7.
     - the model's filter cases, ``test=strips`` (centre-tap case)
   * - 15
     - TUSER numbers 512 tiles, so a frame of 513 tiles gives the first pixel of the last tile TUSER 0.
     - minor
     - ``FRAME_TILES`` above 512 is refused with SLVERR.
     - ``test=registers`` (513 refused)
   * - 16
     - At five lanes the core at 54% is about 2,140 um wide against a 2,196 um bank row, and at four lanes narrower than three banks alone.
     - moderate
     - This floorplan holds exactly six lanes. Four or five lanes need a floorplan of their own, reviewed first.
     - the floorplan stage's row check and the lane-count decision record in runs/

Clock tree review
-----------------

The clock tree was rebuilt after the first pass (Clock tree in the specification), and the new structure was reviewed in the same way before its first whole run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The ``clk`` pin stands in the east gap and ``s_axil_aclk`` in the west gap, about 756 um apart. The block matches the two insertion delays, but nothing states how far apart the chip may deliver the two edges at the pins, and the paths between the domains have only their own slack to absorb it.
     - moderate
     - The integration notes give the tolerance on the pin-to-pin alignment of the two clocks, from the worst setup and hold slack of the paths between them.
     - doc/integration.rst (Clocks), from the final timing of the record run
   * - 18
     - The delay chain of ``s_axil_aclk`` is sized at the slow corner. Its buffers and the ``clk`` tree's wires scale differently with the corner, so the 0.3 ns match can hold at the slow corner and not at the fast one.
     - minor
     - The match is checked at both corners.
     - ``make clock-report`` at the slow and fast corners on the final layout, which fails beyond 0.3 ns
   * - 19
     - The SRAM clock pins hang on the halving nets high in the tree, where a branch's load grows by the macro's pin and its wire, which can push the slew of that net past the limit at the slow corner.
     - minor
     - Clock wires longer than 350 um are buffered after the tree is built, and an SRAM clock pin more than 150 um from its tree net gets a buffer of its own beside the pin.
     - the sign-off slew check on every pin at both corners, and the largest register clock-pin slew in ``make clock-report``
   * - 20
     - The clock root stands west of the accumulator SRAM, and branch and tap buffers are placed at the centre of their loads, which can fall on a macro or its halo.
     - minor
     - Every clock buffer is legalized by detailed placement before the clock cells are fixed.
     - the sign-off placement check
   * - 21
     - The idle paragraph of the specification named only the trunk and the gates, while the ungated root buffer drives its taps, branches and delay buffers in idle too, so the idle estimate could be read as too low.
     - minor
     - The paragraph lists every part of the clock network that toggles in idle.
     - ``make idle-power`` on the final layout

Power and area recovery review
------------------------------

These four cases concern the power and area recovery of release 1.1, on the outline of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The floorplan stage sized the core from the cell area at 54%. Ties shared before the floorplan would remove about 40,000 um2, give 472 rows in place of 477 and move every pin, and no check would fail, because the die-area goal is a maximum.
     - serious
     - The die and core are fixed at the outline of the frozen RTL (die 2,301.60 x 1,855.98 um), and the floorplan check compares them to the database unit. Utilization at the fixed outline is a reported figure. Ties are shared after placement.
     - ``make ci-flow`` (check_floorplan) and its case flow_outline, a die one row lower, which fails
   * - 23
     - The tolerance on the alignment of the two clocks at the pins (``s_axil_aclk`` at most 0.18 ns late and 0.28 ns early) comes from the fast-corner hold slacks between the clocks. A tree change could lower them to about 0.05 ns while every limit still passed, and the chip would lose its tolerance unnoticed.
     - moderate
     - The clock report fails at the fast corner when hold from ``clk`` to ``s_axil_aclk`` falls below 0.188 ns or from ``s_axil_aclk`` to ``clk`` below 0.287 ns. A change to these floors is a change of the hand-off.
     - ``make clock-report`` on the final layout, and ``make clock-report-cases``: clock_report_late_register_clock, ``s_axil_aclk`` 0.2 ns late, and clock_report_no_path, a false path between the clocks, each of which fails (runs/power_recovery.rst, Clock report)
   * - 24
     - A new clock enable that is forced high changes only the power, which a bit-exact testbench cannot see, so its mutant would survive and the mutant bar could be missed.
     - moderate
     - The recovery uses no new RTL enable. The clock power is cut in the tree below the taps and in the balancing, and the RTL is unchanged.
     - the mutant check of the sign-off command on the unchanged RTL
   * - 25
     - The text views named the layout database's sha256, the SPEF carried its ``*DATE`` line and the GDS its record dates, so two builds of one commit gave different checksums in the release record.
     - minor
     - The LEF, Liberty and SDC views name the final DEF and its sha256, the SPEF is written with a fixed date and the GDS without dates.
     - the view checksums of two clean builds of one commit (runs/power_recovery.rst)

Clamped-pixel count review
--------------------------

These five cases concern the ``SATURATED`` register of release 1.2, added as a functional ECO on the routed layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - A count on finalize's gated clock misses the clear at START. After a one-tile frame that clamps 128 pixels the gate is off, and it stays off until the first drain of the next frame, over 1,024 cycles after the START, so a read right after the START's B handshake returns 128 and the new frame counts on from 128.
     - serious
     - The count sits in the sequencer on the ungated ``clk`` and is cleared by the core's frame start. Finalize gives it a one-cycle clamp strobe, and an RTL assertion holds the strobe low whenever finalize's gate enable is low. Finalize's own gate enable is unchanged, so the first frame's pixel latency stays 37 cycles.
     - ``test=saturation`` (a read right after a START that follows a frame with clamped pixels), ``make frame-cases`` on the patched RTL
   * - 27
     - The synthesis script gates groups of four or more flops, so the 17 count flops get a leaf gate of their own and a D input without a hold term. Copying only the D cones and hanging the clock pins on an existing cluster makes the count add one on every edge, and the gate's scan enable arrives tied low.
     - serious
     - The ECO copies every clock gate that the new synthesis puts on new registers, with its enable cone and its scan enable on ``scan_en``, and hangs the registers below it in clusters of at most 8.
     - sign-off equiv and rtl on the ECO layout, and the scan shift simulation through every chain at its new length
   * - 28
     - Release 1.1 drives ``s_axil_rdata[16]`` from a tie, because synthesis removed the constant read-data bits. The new ``s_axil_rdata[16]_reg`` is neither a count flop nor in a register's input cone, so a cone copy leaves the port tied and a count of 65,536 reads as 0.
     - serious
     - The ECO copies the register as a scan flop on the ``s_axil_aclk`` chain, with a reset from the register domain's reset tree and a clock from the read channel's gate, and moves the port's buffer from the tie to its output. The structure allowance for the bit is dropped.
     - the 512-tile frame in which every pixel clamps (``make frame-bench`` on the patched copy, 65,536 read), sign-off equiv and structure, and the floorplan and scan check on the ECO layout
   * - 29
     - With ``SIGNAL_COUNT`` 2, ``SHIFT`` 3 and samples 33 and -31,836 the rounded quotient is exactly -32,768, which the saturation rule leaves alone. Finalize's saturation branch tests the quotient before rounding and takes it, so a count built from that branch reads one too high.
     - moderate
     - The count is defined on the rounded quotient in the specification and the model, and finalize decides the strobe from the truncated quotient, its increment and whether the bits above it are all ones.
     - ``test=saturation`` (that pixel beside pixels that clamp at both bounds), the model's finalize cases
   * - 30
     - With placement kept, a base cell resized in place keeps its origin and changes no kept item, so an except entry that names it matches no change and the frozen check fails on it.
     - minor
     - The except list names only base cells that the ECO removes or moves, as the check prints them, each with its reason. The ECO holds every base cell in its timing rounds, so none is resized.
     - sign-off frozen on the ECO layout (cells_resized)


Spare-cell base review
----------------------

These five cases concern release 1.3, a new base layout with release 1.2's function in the RTL, spare cells, and the pins and outline of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The roll-in applies release 1.2's patches and removes its design file and sign-off configuration. The mutant draw's keep entry for the clock gate wrapper lived only there, so the base's mutant check meets ``test=both_resets`` failing with no mutant on. The ``saturation`` runs leave the bench list, the structure allowance still calls ``s_axil_rdata[16]`` constant, and ``make test`` still builds a patched copy that refuses a patch already applied.
     - serious
     - The roll-in commit moves the keep entry, both runs and the allowance narrowed to bits 31:17 into the base's files, and ``make test`` loses the patched copy.
     - CI on the roll-in commit (twelve bench runs, mutant baseline clean)
   * - 32
     - Spare flops and gates break the scripts that walk clock pins. Scan stitching stops on a spare gate whose test enable is tied and on a spare flop clocked from a tie, the tree stage reads a spare gate's missing GCLK net, and the clock report fails the same way, so skew, insertion, the B_CLK lead and hold between the clocks go unmeasured.
     - serious
     - Spares go in after the clock tree cells are fixed and before global routing, under a ``spare_`` prefix. Every script that walks registers, gates or clock pins skips the prefix and prints the count it skipped.
     - ``make route`` and ``make clock-report`` at three corners, the scan order equal to a build without spares
   * - 33
     - Resetting the 1.3 ns setup repair target to a correlation allowance leaves the leaf-gate enable from ``s_axis_sample_tvalid`` near +0.41 ns, under the kept +0.946 ns. A repair session with both corners can take another reference register for the port delays than sign-off's one-corner session, and release 1.2's worst setup and hold paths are port paths.
     - serious
     - Setup is repaired in a session with the slow corner alone and hold with the fast corner alone, on sign-off's capacitance scaling, with the SDC read after the extraction. The setup target stays at least +0.946 ns plus the measured gap, and the hold target at least 0.05 ns plus the gap.
     - the correlation table (``make correlation``), sign-off's func slow setup at or above +0.946 ns
   * - 34
     - At a 250 um pitch about four spare groups reach release 1.2's change box (20 flops, a clock gate with 3 cluster buffers, 46 fanout buffers, 30 hold cells, 7 diodes), giving 8 flops, 8 delay cells, 4 ``sg13g2_buf_4`` and no diode. A spare NAND2 input allows about 242 um of Metal2 at the antenna ratio of 200, and a metal-only change can add no diode.
     - serious
     - Every group holds 2 to 4 antenna diodes, dense packs stand beside the register file and the sequencer, the mix is derived from release 1.2's cell list, and a trial connects one spare flop by metal alone.
     - the scratch trial (``make spare-trial``), its frozen, antenna and clock report results in the release 1.3 record (runs/spare_base.rst)
   * - 35
     - A project comparison of the new LEF's pins and outline with a table from release 1.2 would copy sign-off's frozen check of the pins, pin order and outline.
     - minor
     - The base's sign-off configuration has a ``[frozen]`` table with keep ports, pins, pin_order and outline, started from a DEF that holds only release 1.2's die, rows, SRAM macros and pins, written by ``flow/frozen_floorplan.py``. Sign-off refused a start with the die and pins alone, since it holds no cell and no core.
     - sign-off frozen on the release 1.3 layout

Metal-only ECO review
---------------------

These five cases concern release 1.4, which adds the access-error flags of ``STATUS`` to release 1.3's layout on its spare cells, in the metal and via layers alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - A frozen layers list that names the routed layers fails on every net that the change routes again ("new at x y"), and only an except entry for each net, which is a waiver, would pass it.
     - serious
     - The ECO's configuration lists only the layers that the change must not touch: TopVia1, TopMetal1, TopVia2 and TopMetal2. The nets routed again are counted by the check's nets_rerouted figure.
     - the ECO's frozen check (signoff/daisy_dmas_eco.toml); the scratch trial's configuration with the routed layers listed (signoff/spare_trial_layers.toml, ``make spare-trial-layers``), seen to fail on the trial's nets
   * - 37
     - The bench's register model reads ``STATUS`` as ``BUSY`` alone and checks bits 31:1 for zero, so the runs that read ``STATUS`` after a refusal (registers, ready, core_reset, saturation) fail on the patched RTL, and with them the netlist runs and the mutant baseline.
     - serious
     - eco/tb.patch models both flags in the bench from the edges seen at the ports (set on each SLVERR, cleared by each checked ``STATUS`` read, the set winning on a shared edge) and narrows the zero check to bits 31:3. The interface's write outcome text says that a refused write changes no register but ``STATUS``.
     - the twelve runs of the base on the patched RTL, and the twelve runs of the ECO's design file
   * - 38
     - A flag on a gated clock cluster loses a set or a clear on an edge where its leaf gate is closed, and shift mode opens every gate and hides it.
     - serious
     - The flags take their clock from a net whose path to the ``s_axil_aclk`` port crosses no clock gate: a spare ``sg13g2_buf_4`` on the ungated branch above the handshake clusters, as no ungated cluster with room lies within a cluster's span of the spares. The stage prints the path and fails on a gate in it, and the timing check reads the flags' clock slew at the typical corner.
     - the ECO stage's clock path (runs/eco_error_flags.rst), the refused write held for 100 idle cycles before the ``STATUS`` read, equivalence, the clock report
   * - 39
     - Copying the new synthesis's cones cannot be built from the spares: the register file pack holds 9 logic cells of 6 kinds, and a minimal change on base nets needs more, so groups beyond the pack are needed.
     - serious
     - The change is a gate list on named base nets in the spare kinds only (eco/error_flags.txt), with 12 logic cells, a ``sg13g2_buf_4``, a delay cell and 2 flops from the register file pack and the group grid11. The stage finds each spare by query, fails where none of its kind is free within 250 um, and writes the change table (eco/change_table.txt).
     - the change table against the spare group table (the ECO's spare check), equivalence, the antenna check of the rerouted nets
   * - 40
     - Per-flop queries on the unedited database overfill shared nets: both flags pick the same reset leaf with 7 loads (9 against the limit of 8), and the second restitch stops because the next flop's SCD no longer comes from the first one's Q.
     - serious
     - The flags are connected one at a time on the database as edited, a net never passes 8 loads after any edit, and they are stitched as one hop (previous flop, WRITE_ERROR, READ_ERROR, next flop).
     - the stage's load check after each edit, sign-off's fanout check, the scan shift simulation with chain 7 at 242 flops
