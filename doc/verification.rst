Verification
============

The block is verified by a self-checking top-level testbench (``tb/daisy_dmas_tb.sv``), written from the specification and the interface notes alone, with its own SystemVerilog reference of the function. A Python reference model (``model/dmas_model.py``) is written from the same documents and tested on hand-worked cases. The sign-off command runs the bench on the RTL and on the netlists, measures coverage and draws mutants.

Bench runs
----------

Each run is named by its plusargs. The clock period comes from ``+period_ns``, and every run has a watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``test=workload``
     - three full-capture tiles (4,096 signals) with both input streams always valid and the pixel stream always ready, every pixel bit-exact; prints ``tile_cycles`` and the busy and idle windows for power
   * - ``test=counts``
     - signal counts 1, 49 and 4,093 (partial slots), bit-exact
   * - ``test=single_pass``
     - eight back-to-back single-pass tiles with the interval measured, a long hold of the pixel stream, and a 260-tile frame
   * - ``test=ready``
     - random ready patterns on the pixel stream, B and R, with 128 beats, one TLAST and the right TUSER a tile
   * - ``test=core_reset``
     - ``rst_n`` alone at its minimum length in mid-frame and at every position of a register write and a START, then an access in the first cycle after it
   * - ``test=register_reset``
     - ``s_axil_aresetn`` alone at its minimum length in mid-frame and during the last tile's drain, then an access in the first cycle after it
   * - ``test=both_resets``
     - both resets together at their minimum lengths from a random start state, at every clock phase and during register writes and STARTs
   * - ``test=registers``
     - every row of the write-outcome table, the range limits, AW, W and AR in 80 orders, and writes while ``BUSY`` and during the last drain
   * - ``test=strips``
     - strip starts, the centre-tap alignment, SHIFT 0 and 31, ties and saturation in finalize and the filter
   * - ``test=stalls``
     - random gaps on both inputs, stalls at beat, slot, pass and tile boundaries, the fill's one-pass lead and the half hand-off

The lane latency is asserted in the RTL (``daisy_dmas``), so every run checks it.

Frame at the tile limit
-----------------------

The run ``test=frame`` takes one frame at the ``FRAME_TILES`` limit of 512 tiles. The signal count is 1, so every tile is one pass and the frame lasts about 525,500 cycles. ``tb/frame_streams.py`` draws the windows and delay words from a fixed seed (every delay byte random, masked lanes, bit 7 and bytes 6 and 7 included), runs them through the model and writes the streams and the model's pixel stream into the build folder. The bench drives them with both inputs always valid and the pixel stream always ready. Every one of the 65,536 beats is compared with the model's TDATA, TUSER and TLAST and with the bench's own reference, and the run counts 512 beats with TLAST and a last beat with TUSER 65,535 and TLAST.

The run needs about 10 MB of generated files, which the sign-off bench could take only as committed data, and the command would repeat its 555,000 cycles on both netlists from four starts and for every mutant. It therefore runs on the RTL alone, as ``make frame-bench``, which ``make test`` runs and ``make signoff`` runs as a row of its own checks. On one thread the model takes 2 s, the Verilator build 40 s and the run 4 s.

After the large frame the run measures the pixel latency that the interface notes give, on five more frames: later frames of one and of two passes a tile, a later frame with gaps on both inputs, and the first frames after ``rst_n`` and after ``s_axil_aresetn``. It requires 37 cycles for tile 0 of each first frame after a reset, 36 or 37 for the other tiles of that frame, and 36 for every tile of a later frame. The design gives 37 for all 512 tiles of the first frame, 37 for both tiles of the single-pass frame after ``rst_n``, 37 and then 36 for the two-pass frame after ``s_axil_aresetn``, and 36 in every later frame.

``make frame-cases`` runs the same on three patched copies of the RTL, and each must fail with its message.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - message
   * - ``frame_tlast_511``
     - ``dmas_fir`` drops TLAST on tile 511
     - last beat of the frame has TUSER 65535 and TLAST 0
   * - ``frame_finalize_ready``
     - ``dmas_finalize`` resets ``in_ready`` high
     - first frame after rst_n: tile 0 pixel latency 36 cycles
   * - ``frame_gate_out``
     - ``u_gate_out`` enabled throughout
     - first frame after rst_n: tile 0 pixel latency 36 cycles

Note that the ``frame_finalize_ready`` copy still gives 37 cycles after the power-up reset. The simulator starts every flop at zero, so the core reset is low from time zero and gives no falling edge, and the registers behind the stopped ``u_gate_out`` keep their initial zero until that clock first runs. With random initial values (``+verilator+rand+reset+2``) the copy gives 36 there as well.

Coverage and mutants
--------------------

At commit a241e92 the runs reach 99.75% of the RTL's lines and 99.16% of its branches. The lines not reached are two in ``dmas_finalize`` and the scan-mode arms of ``dmas_reset_sync``, which no functional run enters.

In the fifth whole sign-off run (runs/signoff_fifth.rst) the mutant draw caught 26 of 30 mutants over all modules and 17 of 20 in control logic. The tool set aside one more, at a bank's write enable, by its rule for RAM pins. Seven survive, the same seven as at commit e3e3609: the six found first and one in finalize's saturation. Each was studied in a scratch copy of the RTL with the port traces of all ten runs compared against the real design.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes at the ports
   * - ``dmas_sequencer`` ``tiles_left[4]`` stuck at 1
     - nothing seen: the sequencer keeps counting after the frame, but delay TREADY also needs a full half, which the fill never provides after the frame's last beat, and the next START resets both units
   * - ``dmas_fill`` ``full_count - 1``, bit 1 inverted
     - nothing: the count reaches 1 exactly four cycles after loading in both versions, and only ``== 1`` is read
   * - ``dmas_fill`` lane-free limit ``<= 3`` for lane 3
     - nothing seen: with six lanes at least three other beats come between two beats of lane 3, so the earlier free cycle is never used
   * - ``dmas_accum`` read in a first pass
     - timing only: the extra read is discarded and takes one cycle from the drain, which can delay delay TREADY by a few cycles under a held pixel stream
   * - ``u_gate_out`` enable held at 1
     - timing only: the first pixel after a reset leaves one cycle earlier; otherwise only power changes
   * - ``dmas_finalize`` ``in_ready`` not reset
     - timing only, as above
   * - ``dmas_finalize`` ``increment_5`` stuck at 1 in the overflow test
     - nothing: it changes the result only where the quotient is already 32,767, and saturation then gives 32,767 with or without the increment

The interface notes give the pixel latency, and the two survivors at ``u_gate_out`` and at finalize's ``in_ready`` change exactly that figure: the first frame after a reset offers its first pixel after 36 cycles instead of 37. The frame run fails on copies that behave like them (``frame_gate_out`` and ``frame_finalize_ready`` above), but it is not among the runs that the mutant draw repeats, so the sign-off command still counts both as survivors. The read in a first pass changes only the drain's use of free cycles, which the interface notes leave free.

SATURATED register
------------------

Release 1.2 added the ``SATURATED`` register as a functional ECO, with its RTL, model and testbench changes held as patches. From release 1.3 on they are part of the sources, and the two runs below are in the sign-off bench list with the others. The bench holds every read of ``SATURATED`` to a range taken at its AR handshake: at least the clamped pixels already out on the pixel stream, at most those whose last delay word has been taken, and the value before a START or reset while that is in flight. The ``ready`` run's unmapped read moved from 0x18 to 0x1C.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``test=saturation``
     - a three-tile frame with clamps at both bounds beside the pixel whose quotient rounds to exactly -32,768 (count 151), ties at both bounds with a read right after the START's B handshake (0), a frame with input gaps and a held pixel stream, writes to 0x18 (SLVERR, nothing changed) and reads of 0x1C (SLVERR), a frame in which only the filter saturates (0), reads around the end of twelve frames, and a 512-tile frame in which every pixel clamps (65,536, bit 16 set), followed by a START that reads 0
   * - ``test=saturation_resets``
     - each reset alone and both together, while idle with a count held, in mid-frame and in the last drain, each followed by a read of ``SATURATED`` in the first cycle the slave accepts it (0); ``rst_n`` at every position of a START that follows a clamped frame

The 512-tile frame of ``test=saturation`` needs no generated files, so it runs in the sign-off bench, and on both netlists. Ten copies of the RTL with a planted fault were each seen to fail a run: the -32,768 case counted, no clear at START, the count taken on the truncated quotient, the count without reset, a write to 0x18 answered OKAY, bit 16 dropped (caught only by the 512-tile frame), an exact -32,768 counted, 0x1C reading the count, the count frozen while ``BUSY``, and a wrong increment. The default mutant draw put no mutant in the count's logic. A draw with ``--seed 2`` put one there (``rounds_to_minimum`` stuck at 1), which ``test=saturation_resets`` caught. These copies and draws were first run on an earlier form of the clamp strobe, which took the strobe from the fourth stage.

``make bad-rtl`` (tests/bad_rtl.py) plants the ten faults in copies of the RTL and builds and runs the bench on each copy (``test=saturation``, ``test=saturation_resets``, ``test=ready``, ``test=registers``), after a copy without a fault that must pass all four. The exact -32,768 case of the earlier list is replaced by a quotient of exactly 32,767 counted, since the final strobe has no separate test of the lower bound that such a fault could change. On the sources of commit 9a3c066 it gave::

   minimum_counted (every quotient below the range counted, the one that rounds to -32,768 too): caught by +test=saturation, +test=saturation_resets
   upper_bound_counted (a quotient of exactly 32,767 counted): caught by +test=saturation, +test=saturation_resets
   truncated (the count taken on the shifted value before rounding): caught by +test=saturation, +test=saturation_resets
   start_kept (no clear at the frame start): caught by +test=saturation
   reset_lost (the count without its reset): caught by +test=saturation_resets
   sixteen_bits (bit 16 dropped): caught by +test=saturation
   double_count (a wrong increment): caught by +test=saturation, +test=saturation_resets
   write_accepted (a write to 0x18 answered OKAY): caught by +test=saturation, +test=registers
   alias_1c (0x1C reading the count): caught by +test=saturation, +test=ready, +test=registers
   held_while_busy (the count frozen while BUSY): caught by +test=saturation, +test=saturation_resets
   BAD RTL PASS: every planted fault fails a run (10 cases)

Run with ``--case unchanged``, a copy without a fault taken as a case, it ends ``unchanged (no fault): NOT CAUGHT, every run passed`` and ``BAD RTL FAIL``, exit 1. The target is not part of CI or make signoff; it takes about five minutes on four cores. The ``--seed 2`` mutant draw was not repeated on the final strobe.

On release 1.2's patched RTL the draw caught 27 of 30 mutants over all modules and 18 of 20 in control logic (90.0% and 90.0%, sign-off of the ECO layout). Four survivors are release 1.1's (``dmas_accum`` read in a first pass, the lane-free limit, ``full_count - 1`` bit 1, ``tiles_left[4]``, above). The fifth is new: ``u_finalize.difference_4[38]`` stuck at 1 in ``&difference_4[49:k]``. It changes the upper-ones register only for a negative difference whose bit 38 is 0, and no such difference occurs, because :math:`v > -2^{35}` (Daisy-DMAS specification, Finalize), so every negative difference has bits 49 to 35 set. No run can catch it, and the proof of the tool, which starts the difference register from any value, does not see the range.

Release 1.3 carries the same RTL in its sources, and the base's draw caught 26 of 30 mutants over all modules and 18 of 20 in control logic (86.7% and 90.0%, sign-off of the release 1.3 record run). The survivors are release 1.2's five and one more, ``u_finalize.ones_from[43]`` stuck at 1. It cannot be caught for the same reason as ``difference_4[38]``. ``ones_from[43]`` is selected only when ``SHIFT`` is 26, and ``rounds_to_minimum_5`` reads the upper-ones register only for a negative difference, whose bits 49 to 35 are all set, so ``ones_from[k]`` is 1 for every k from 35 up on every value that can occur.

The mutant check simulates the RTL as Yosys reads it, without delays. On release 1.1's RTL, ``test=both_resets`` from a random start state fails there at seed 13 of the seeds 7 to 14 (every pixel of the first tile carries the next pixel's TUSER) and passes on the RTL as written at all eight. The kit's model of the latch-based clock gating cell races without its delays. The count's registers move the random start state of seed 7 onto such a case, so the configuration keeps ``dmas_clock_gate``, which holds no logic but the cell, out of the mutant draw and simulates it as written.

STATUS flags (release 1.4)
--------------------------

Release 1.4's bench is the base's with eco/tb.patch, and runs on the patched copy of the RTL (``build/eco/src``). Its register model follows both flags from the edges seen at the ports: a write response with SLVERR sets ``WRITE_ERROR`` at the edge at which BVALID rose, an AR handshake at an unmapped address sets ``READ_ERROR``, and an AR handshake at ``STATUS`` saves both for that read's check and clears them, after any set of the same edge. ``s_axil_aresetn`` clears them and ``rst_n`` does not. Every checked ``STATUS`` read compares bits 2:1 with the model and bits 31:3 with 0. The model follows the port edges, so no check accepts either value in overlapping traffic.

The sign-off command allows twelve bench runs, and the base has twelve, so the two flag tests run as the second test of two of them (``+then``), after a pulse of both resets and ``bench_defaults()``, which resets the bench's probes, frame table, ready rates and random streams to where a run starts:

- ``+test=registers +seed=8 +then=error_flags``: every refusal case of the write outcome table (unmapped addresses, ``STATUS``, ``SATURATED``, partial strobes, values out of range, writes while ``BUSY``), each followed by reads of other registers, which clear nothing, and by two ``STATUS`` reads (set, then clear); unmapped reads with a ``STATUS`` read at once after; a refused write held with BREADY low, which shows the set at BVALID's rise; a refused write and a ``STATUS`` read at 21 combinations of channel delays, 3 of which put BVALID's rise on the read's AR edge, where the flag must stay set for the next read (the run fails if none does); the flags held through 100 and 101 idle cycles; refusals while ``BUSY``; and the flags read between tiles of the sustained workload's frame.
- ``+test=register_reset +seed=6 +then=error_flag_resets``: ``rst_n`` alone (4 cycles), ``s_axil_aresetn`` alone (2) and both, idle with both flags set and in mid-frame with refused traffic, each followed by an access in the first cycle after it; ``rst_n`` at 20 places of a write, 4 of which are refused as the core is in reset; ``s_axil_aresetn`` at 12 places of a refused write.

The model gains ``StatusFlags``, a cycle model of the flags, with 23 tests (eco/model.patch). On the unpatched RTL the patched bench fails the registers, ready, core_reset and saturation runs, each at its first ``STATUS`` read after a refusal; on the patched RTL the frozen bench fails the same runs.

``make bad-flags`` plants five faults in the patched RTL, and each fails a run of the registers, register_reset, ready and saturation runs (build/eco/bad_flags):

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - a set lost on the edge of a ``STATUS`` read's clear
     - registers (error_flags)
   * - a read of ``COEF1`` (0x24) clears the flags, address bits 7:5 not decoded
     - registers (error_flags)
   * - an OKAY write response sets ``WRITE_ERROR``
     - all four
   * - the flags cleared with the core, as ``BUSY`` is
     - register_reset (error_flag_resets)
   * - the flags updated only where the read-data register or a configuration register takes a value, as behind a leaf gate
     - all four

Weaknesses:

- Two faults are caught by one run each, the lost set by the 3 sweep points that share an edge. A change in the write channel's timing could move them; the run then fails with its own message, so the hole would be seen.
- A ``READ_ERROR`` set cannot share an edge with a ``STATUS`` read's clear, since one read is taken at a time, so a clear that beat the set would not be seen at the ports.
- An enable of every write taken, refused or not, or every AR handshake would update the flags on every edge that can change them, and is equivalent at the ports. The gated-clock case is therefore covered at the layout, by the stage's clock path and by equivalence, and not by the bench.

Not checked by the bench
------------------------

- Stage balance, clock gating and power, which the flow's own scripts measure.
- The exact latencies of B and R and the exact cycle at which ``BUSY`` clears (it is read five or more cycles after the last pixel).
- Scan mode and the scan ports, which a scan shift simulation on the final netlist covers.
- ``FRAME_TILES`` above 260 and the pixel latency on the netlists. The frame run checks both on the RTL alone.
