Daisy-DMAS specification
========================

Daisy-DMAS forms each pixel of a total-focusing ultrasonic image as a delay-multiply-and-sum over the 4,096 A-scans of a 64-element full-matrix capture. It is the imaging engine of a phased-array flaw-detector SoC and is delivered as one flat hard macro on IHP SG13G2, closed at 100 MHz at the slow corner. The block contains six lanes, six two-port gather banks, one accumulator SRAM and about 30,000 standard cells.

We never form the pairwise products. For every sample *s* taken by a lane we form a signed root and a magnitude, and every pixel keeps two running sums:

.. math::

   r = \operatorname{sign}(s)\,\lfloor\sqrt{256\,|s|}\rfloor, \qquad R = \sum r, \qquad M = \sum |s|

The sum over all pairs of the delayed signals is then :math:`(R^2 - 256 M)/2`, up to the truncation of the roots. The block scales this value, filters it along depth and sends it out as a 16-bit pixel.

Ports, registers and handshakes are specified in the interface notes (Daisy-DMAS interface, all sections). This document gives the function, the processing order and the implementation plan.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and sign-off level
     - ``daisy_dmas``
   * - lanes, ``N_LANES``
     - 6 (the floorplan below holds exactly six)
   * - core clock ``clk``
     - 100 MHz, reset ``rst_n`` (active low)
   * - register clock ``s_axil_aclk``
     - 50 MHz, reset ``s_axil_aresetn`` (active low)
   * - modes
     - ``func`` and ``shift`` (scan shift, both clocks at 25 MHz)
   * - module prefix
     - ``dmas_``

Arithmetic
----------

All arithmetic is two's complement and exact. The reference model (``model/dmas_model.py``) follows this section bit for bit.

Signed root
~~~~~~~~~~~

A sample *s* is a signed 16-bit number. Its magnitude :math:`m = |s|` lies in 0 to 32,768 and is kept as 16 unsigned bits. The root magnitude is the integer square root of the 24-bit radicand :math:`256 m = m \cdot 2^8`, so

.. math::

   q = \lfloor \sqrt{256\,m} \rfloor \in [0, 2896], \qquad r = q \text{ if } s \ge 0, \quad r = -q \text{ if } s < 0

*r* is a 13-bit signed number with 4 fractional bits. The square root is computed by the restoring digit-by-digit method, one result bit for each of 12 iterations, most significant bit first.

Masked lanes contribute :math:`r = 0` and :math:`m = 0`.

Pixel sums
~~~~~~~~~~

For pixel *p* of tile *t*, *R* is the sum of *r* and *M* the sum of *m* over every signal of the capture (every pass, slot and lane). With at most 4,096 signals, :math:`|R| \le 4096 \cdot 2896 = 11{,}862{,}016 < 2^{24}`, so *R* fits 25 signed bits, and :math:`M \le 4096 \cdot 32768 = 2^{27}`, so *M* fits 28 unsigned bits.

Finalize
~~~~~~~~

Finalize forms

.. math::

   v = R^2 - 256\,M

which lies in :math:`(-2^{35}, 2^{47})` and is held as a 48-bit signed number. The halving and the programmable shift ``SHIFT`` (0 to 31) are applied together as one division by :math:`2^{n}` with :math:`n = \mathrm{SHIFT} + 1`, rounded to the nearest integer with ties to even:

.. math::

   a = \lfloor v / 2^n \rfloor, \quad e = v - a \cdot 2^n, \quad
   u = \begin{cases} a + 1 & e > 2^{n-1} \\ a + (a \bmod 2) & e = 2^{n-1} \\ a & e < 2^{n-1} \end{cases}

The result *u* saturates to the 16-bit range: values above 32,767 give 32,767 and values below -32,768 give -32,768. Because the halving is part of the rounded division, it never rounds twice, and an odd *v* (possible because :math:`r^2 \le 256 m`) is handled by the same rule.

A pixel whose *u* lies outside the 16-bit range is counted as clamped, and the ``SATURATED`` register gives the count of the frame (interface notes, Registers). The count is decided on *u*, not on *a*. With ``SIGNAL_COUNT`` 2, ``SHIFT`` 3 and samples 33 and -31,836, :math:`R = -2763`, :math:`M = 31869` and :math:`v = -524295`, so :math:`a = -32769` and *u* = -32,768, which is in range and not counted.

Band-pass filter
~~~~~~~~~~~~~~~~

The filter is a 15-tap symmetric FIR along depth, one filter for each image column. The coefficients are eight signed 16-bit values ``COEF0`` to ``COEF7`` in Q1.14 format (0x4000 is 1.0), with tap *j* given by :math:`h_j = h_{14-j} = \mathrm{COEF}_j` for *j* from 0 to 7, so ``COEF7`` is the centre tap. For a column whose finalized values in depth order are :math:`x_0, x_1, \ldots`, the output at depth *D* is

.. math::

   A_D = \sum_{j=0}^{14} h_j\, x_{D-j}, \qquad x_{D'} = 0 \text{ for } D' < 0

   y_D = \operatorname{sat}_{16}\left( \lfloor (A_D + 2^{13}) / 2^{14} \rfloor \right)

so the accumulated sum is rounded half up and saturated to 16 bits as in finalize. :math:`A_D` fits 35 signed bits.

The filter is causal. The output that leaves with depth *D* is centred on depth *D* - 7, so a flaw at depth 10 peaks in the pixel of depth 17. The last seven depths of a column strip therefore never appear as a filter centre, and an image that needs them must include seven more depths (one more tile row) at the bottom of the strip. The history of every column is cleared at the first tile of each column strip, which the zero history above expresses.

Processing order
----------------

Image, strips and tiles
~~~~~~~~~~~~~~~~~~~~~~~

A tile is 128 pixels, four image columns of 32 depths. Within a tile, pixel *p* (0 to 127) is column :math:`c = p \bmod 4` and depth :math:`d = \lfloor p / 4 \rfloor`, so the four columns are interleaved depth by depth (:math:`p = 4d + c`). This one mapping holds for the delay stream, the accumulator, the filter and the pixel stream.

A frame is ``FRAME_TILES`` tiles, numbered *t* from 0. Tiles are grouped into column strips of ``STRIP_TILES`` tiles, which lie one below the other along depth. Tile *t* covers the four image columns :math:`4\lfloor t / \mathrm{STRIP\_TILES} \rfloor` to that plus 3, at depths :math:`32 (t \bmod \mathrm{STRIP\_TILES})` to that plus 31. A tile with :math:`t \bmod \mathrm{STRIP\_TILES} = 0` starts a strip and clears the filter history.

Passes and slots
~~~~~~~~~~~~~~~~

A tile is built in passes. In one pass every lane holds eight 128-sample windows (slots 0 to 7) in one half of its bank, so one pass covers :math:`8 N` signals for *N* lanes. With the signal count *S* (``SIGNAL_COUNT``), a tile needs :math:`P = \lceil S / 8N \rceil` passes, which is 86 at six lanes and 4,096 signals. Passes are numbered across the frame, :math:`g = tP + k_p` for pass :math:`k_p` of tile *t*, and pass *g* uses bank half :math:`g \bmod 2`.

In pass :math:`k_p`, lane *l* and slot *k* hold signal

.. math::

   \sigma = 8 N k_p + N k + l

A slot whose signal index is *S* or more is masked in that lane, so the last pass of a tile adds nothing for its empty slots.

Delay stream
~~~~~~~~~~~~

A pass takes 1,024 delay words, one for each pixel *p* from 0 to 127 and each slot *k* from 0 to 7, in that order (slot fastest). Byte *l* of a word (bits :math:`8l+7` to :math:`8l`) is the window offset of lane *l* for slot *k* at pixel *p*. Bit 7 of each byte is ignored, and bytes 6 and 7 are unused. The delay words of masked slots are sent like any other. A frame takes :math:`1024\,P\,T` delay words for *T* tiles.

Sample stream
~~~~~~~~~~~~~

A beat carries eight consecutive samples of one window, sample *j* of the beat in bits :math:`16j+15` to :math:`16j`. A window is 16 beats. The sample stream carries, for every tile and every pass of the frame in order, the windows of slots 0 to 7 in order. Within a slot, the beats of the lanes' windows are interleaved beat by beat (beat *b* of lane 0, beat *b* of lane 1 and so on, then beat *b* + 1). Only windows that exist (:math:`\sigma < S`) are sent, so the last pass of a tile may carry partial slots and fewer slots. A frame takes :math:`16\,S\,T` beats.

Window offset *o* of a delay byte selects sample *o* of the lane's window for that slot.

Bank layout
~~~~~~~~~~~

Each lane has one two-port 1024 x 32 bank. A word holds two consecutive samples of one window, the lower sample index in bits 15:0. The word address is :math:`\{h, k, w\}` with half *h* (1 bit), slot *k* (3 bits) and word *w* = sample index / 2 (6 bits). Port A writes (fill), port B reads (lanes). A read uses :math:`w = o[6:1]`, and :math:`o[0]` selects the half-word after the read register.

Half hand-off
~~~~~~~~~~~~~

Pass *g* reads half :math:`g \bmod 2` while the fill writes pass *g* + 1 into the other half. A half is marked full when the fill has written every window of its pass into every lane. Pass *g* starts, and its first delay word is accepted, only when its half is full. The half is released after the bank has sampled the address of the pass's last read, and only then may the fill write pass *g* + 2 into it. Passes 0 and 1 of a frame can be filled at once.

Frames
~~~~~~

Writing 1 to ``CONTROL.START`` while the block is idle begins a frame with the configuration then held in the registers. ``STATUS.BUSY`` is set by that write and stays set until the frame's last pixel has been accepted on the pixel stream. The fill accepts exactly the frame's :math:`16 S T` beats and the sequencer exactly its :math:`1024 P T` delay words, and both input streams stay not-ready before and after a frame. The fill writes the pass after the one that the lanes read, across a tile boundary, so a tile's first pass is filled while the previous tile runs.

Lane pipeline
-------------

Edges are counted from E0, the edge at which a delay word is accepted. The lane latency from E0 to the contribution reaching the accumulator's pixel sum register is nine cycles, the same in every lane, and the delay stream never accepts a word that cannot enter the lanes at once.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - E0
     - delay-word input register, slot, half and signal index
     - west pins
   * - E1
     - lane address register :math:`\{h, k, o[6:1]\}`, half-word select and mask
     - at the bank's pin edge
   * - E2
     - bank samples the address
     - macro
   * - E3
     - bank read register, all 32 bits, no logic before it
     - under B_DOUT
   * - E4 to E8
     - half-word select, magnitude, the 12 root iterations and the sign, in five stages
     - lane
   * - E9
     - sums across the lanes in carry-save form, added into the pixel sum register
     - channel centre

The root iterations are spread so that the six stages from E3 to E9 have worst setup arrivals within 1.5 ns of each other at the slow corner. The last stage also carries the wire from each lane to the tree at the channel centre (up to about 1.3 mm), so it holds the least logic. The split is:

.. list-table::
   :header-rows: 1

   * - stage
     - logic
   * - E3 to E4
     - half-word select with the mask, magnitude bits 11 to 6, iterations 1 and 2
   * - E4 to E5
     - iterations 3 to 5, magnitude bits 15 to 12
   * - E5 to E6
     - magnitude bits 5 to 0, iterations 6 and 7
   * - E6 to E7
     - iterations 8 and 9
   * - E7 to E8
     - iterations 10 to 12, sign
   * - E8 to E9
     - wire to the centre, carry-save tree, carry-save add into the pixel sum register

The result bits are exactly those of the twelve restoring iterations, but the iterations are grouped so that no test waits on the remainder of the one before it in the same stage:

- Iterations 1 and 2 see only magnitude bits 15 to 12, so their two bits are the root of that 4-bit value. For a negative sample these bits are the inverted sample bits plus a carry from a zero lower part, and both roots are formed with the carry selecting between them.
- Iterations 3 to 5 and 10 to 12 are each one step of three bits *d*, taken from seven parallel tests :math:`16qd + d^2 \le 64r + b` for *d* = 1 to 7, where *q* is the partial root, *r* its remainder and *b* the six new radicand bits. Iterations 10 to 12 bring in zeros only and form no remainder.
- Iterations 6 and 7, and 8 and 9, are taken in pairs, with the second iteration tested for both outcomes of the first.
- Each part of the magnitude is completed in the stage that first needs it, which keeps the carry of the negation in E3 to E4 to the lower 12 bits. That stage already carries the select's wires across the bank's output pins (bits *k* and *k* + 16 lie about 415 um apart), which cost up to about 1.3 ns on the placed design.
- The negative root is formed beside the last tests from the E7 register, as :math:`-(8q + d) = \{-q, 0\}` for *d* = 0 and :math:`\{\lnot q, -d\}` otherwise, so only a select follows them.

On the placed design the six stages lie between 4.23 and 5.34 ns. Iterations move between stages from placed timing.

The slot mask is computed in E0 to E1 from the signal index: lane *l* is masked where :math:`\sigma_0 + l \ge S`, with :math:`\sigma_0 = 8Nk_p + Nk`. A masked lane does not read its bank and forces its sample to zero at the half-word select. The lane outputs hold their last value while the lane clock is stopped, so the accumulator qualifies them with its own valid pipeline.

Accumulator
-----------

The accumulator SRAM (256 x 64, single port) holds two tile buffers. The address is :math:`\{b, p\}` with buffer *b* = *t* mod 2. A word holds *R* in bits 24:0 and *M* in bits 52:25, and bits 63:53 are written as zero.

The pixel sum register collects the eight slots of one pixel in a pass. After the eighth slot, the pixel's word is read, registered, added and written back, so the SRAM sees one read and one write in every eight cycles of a running pass. The first pass of a tile writes without reading, so no clearing is needed. When the last pass of a tile has written pixel 127, the buffers switch and the drain of the finished buffer begins. Drain reads take the cycles that the read-modify-write leaves free and pass pixels in order 0 to 127 to finalize.

A word for pixel *p* in the first pass of a tile is accepted only when the buffer it writes holds no pixel *p* that is still waiting for the drain. Single-pass tiles therefore run back to back, because the drain reads pixel *p* about 1,000 cycles before the tile after next writes it. The delay stream is held at a tile boundary only when the pixel stream is slow.

Finalize and filter
-------------------

Finalize and the filter sustain one pixel every eight cycles, the rate of a single-pass tile. Finalize squares *R* in partial products over two stages, subtracts :math:`256 M`, divides with rounding and saturates. The filter folds its symmetric taps (:math:`h_j (x_{D-j} + x_{D-14+j})` for *j* = 0 to 6, then :math:`h_7 x_{D-7}`) and uses one 17 x 16 multiplier over eight cycles. Because the columns are interleaved, the filter history is one delay line of 56 values with taps every fourth entry. The output register at the east pins drives TDATA, TUSER (:math:`128 t + p`) and TLAST (*p* = 127).

Finalize adds one register to its fifth stage, which tells whether the bits above the truncated quotient are all ones. It is taken from the difference from bit 17 + ``SHIFT`` up, so no second shifter is needed. From the fifth stage a one-cycle clamp strobe is registered, which separates a truncated -32,769 that rounds to -32,768 from a clamp. The sequencer counts the strobes in ``saturated`` on the ungated ``clk`` and clears the count at the frame start. Finalize's clock is stopped from a frame's last pixel until the next frame's first drain, over 1,024 cycles after the START, so a count on that clock would miss the clear. The strobe is high for exactly one ``clk`` cycle, because finalize's gate stays on while a pixel is in finalize, and an RTL assertion checks that the strobe is never high while the gate enable is low. The register file reads the count without a synchronizer, as it reads ``done_toggle``.

Clocks, resets and gating
-------------------------

Clocks
~~~~~~

Both clocks enter on the south edge. The SoC derives them from one source with aligned rising edges, so ``s_axil_aclk`` is timed as synchronous to ``clk`` and every path between the domains is a single-cycle path of 10 ns. No clock groups are set. The ``s_axil_aclk`` tree's insertion delay is matched to ``clk``'s within 0.3 ns so that the paths between the domains need little hold repair.

Signals between the domains:

- from the register file to the core: the configuration, which never changes while ``BUSY`` is set, the frame toggle and the core reset request;
- from the core to the register file: the frame-done toggle.

The register file keeps the start and done events as toggles, because one ``s_axil_aclk`` cycle spans two ``clk`` cycles.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``s_axil_aresetn``
     - 2 cycles of ``s_axil_aclk`` (40 ns)
     - register file, AXI4-Lite slave and the core
   * - ``rst_n``
     - 4 cycles of ``s_axil_aclk`` (80 ns)
     - the core only

``s_axil_aresetn`` is asserted asynchronously and released through a two-flop synchronizer in the ``s_axil_aclk`` domain. It returns the configuration to its defaults, so it must also reset the core, or a tile could keep running on the new values.

``rst_n`` alone must leave the register file intact, and it may fall at any time relative to ``s_axil_aclk``. It is therefore never applied to register-domain logic asynchronously. It is sampled by a two-flop synchronizer in the ``s_axil_aclk`` domain. When the synchronized value is low, the register domain clears ``BUSY``, stops taking notice of the core's done toggle, refuses a pending start and holds off AXI4-Lite writes (AWREADY and WREADY low). One cycle later it asserts the core reset request. The core reset is asserted asynchronously by that request and released through a two-flop synchronizer in the ``clk`` domain. Writes are taken again two ``s_axil_aclk`` cycles after the request falls, when the core is out of reset. Reads are served throughout. The minimum length of ``rst_n`` covers the two synchronizer stages, so a pulse of four ``s_axil_aclk`` cycles is seen at least twice.

In scan mode (``scan_mode`` high) both synchronizers are bypassed and each domain is reset directly from its pin.

Each synchronized reset reaches its flops through a tree that is planned like the clock's. The reset pins are grouped by place, at most 8 within 150 um, with an ``sg13g2_buf_4`` at the centre of each group. These buffers are grouped by eights under ``sg13g2_buf_8`` cells, level by level, and one buffer at the centre of the top level takes the reset from the synchronizer's scan bypass. The core reset reaches its 402 pins in four levels and the register reset its 237 pins in three. The release of each reset is timed as recovery and removal at every corner.

No port accepts a transfer while the logic behind it is in reset. In reset the stream TREADY outputs, TVALID of the pixel stream, and the AXI4-Lite ready and valid outputs are low. A reset in mid-frame aborts the frame and discards every sample, delay word and pixel in flight.

Clock gating
~~~~~~~~~~~~

Four root-level gates (``dmas_clock_gate``, the kit's scan clock gate) sit near the clock root:

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - ``u_gate_fill``
     - beat bus, lane beat registers, banks' A_CLK
     - a beat waits in the skid buffer or a lane is writing
   * - ``u_gate_lane``
     - lanes, tree, banks' B_CLK
     - a delay word is in the lane pipeline (E0 to E8)
   * - ``u_gate_accum``
     - accumulator logic and its SRAM
     - a contribution, read-modify-write or drain read is pending
   * - ``u_gate_out``
     - finalize, filter, pixel output register
     - a pixel is in finalize, the filter or the output register

Each gate is enabled by its own unit's pending work, never by ``BUSY``. The sequencer, the stream handshake registers, the register file's control and the synchronizers stay ungated. So do the two access-error flags of ``STATUS`` (``WRITE_ERROR`` and ``READ_ERROR``): each is set by one event and cleared by another, either of which can fall on any edge, and a flag behind a leaf gate of the register file, whose coefficient and configuration gates open only on their own accepted write, would miss a refusal or a clear on an edge where its gate is closed. Shift mode opens every gate and would not show it. Synthesis adds leaf gates for enabled registers. Every gate's test enable is driven by ``scan_en``, so every chain shifts through gated registers.

The block is idle when it is configured and started, waiting for a tile with both input streams empty and nothing left to drain. Only the clock network above the gates and the ungated part below the root toggle then: the trunk, the four root gates and their buffers, the root buffer of the ungated registers with its taps, branch and delay buffers, the ``s_axil_aclk`` tree, and the ungated control registers. The idle standard-cell power must stay within 15% of the figure for the sustained workload.

Clock tree
~~~~~~~~~~

The ``clk`` pin stands in the east gap of the south row, away from the middle of the registers. Its trunk runs to the clock root at the channel's centre (x = 1,100 um, mid-height, west of the accumulator SRAM), where the four root gates and one buffer for the ungated registers stand together. Each root gate drives a single buffer beside it, because the gate is a small cell.

- Below each root buffer the loads are split into groups no wider than 350 um, and each group hangs on a tap buffer at its centre. The taps are reached by a tree that halves them along their longer spread, with a buffer at the centre of each half. Clock wires longer than 350 um are buffered.
- Synthesis gives one leaf gate to each enable, and some enables serve registers in every lane. A leaf gate whose registers span more than 300 um is copied once for each group of its registers, and each copy stands at its group's centre.
- Below each tap, each leaf gate and the ``s_axil_aclk`` pin, the registers are grouped by place into clusters of at most 8, each with a buffer at its centre (``sg13g2_buf_4`` where the cluster spans less than 150 um, otherwise ``sg13g2_buf_8``). Registers that share a net with clock cells get clusters of their own, so that they can be delayed as a group. The cluster buffers and the clock cells are grouped the same way, level by level, until at most 8 remain on the net. This takes about one buffer for every six sinks, where the tree builder's binary tree took one for every three.
- No clock net drives more than 8 loads, the kit's fanout limit. A net that still has more once the SRAM clock pins have joined the tree is halved by place, with a buffer for each part.
- Every register of each clock is then brought up to the latest one of its clock by delay buffers (``sg13g2_buf_2``, the smallest buffer that drives a clock cell cleanly), starting from the clock's own port, so the 17 ungated AXI4-Lite handshake registers are padded to the gated ones. The buffers are inserted top-down at the highest clock cell whose registers all have a buffer delay to spare, so an early branch takes its delay once. Each round's buffers are legalized before the next round measures, because legalization spreads a chain and adds wire to every link, and the tree is measured and balanced again after the stage's hold repair.
- Each SRAM clock pin joins the deepest tree net that all of its port registers share, so B_CLK never arrives after its read registers.
- A cluster of up to 8 registers whose loads lie on both sides of an SRAM is split further, since its wire is routed round the macro.
- After routing, a leaf gate whose output slew is over 0.8 ns gets a ``sg13g2_buf_8`` at its output that takes all its loads. The kit's clock gate comes in one drive, and the tree stage sizes its clusters on placement estimates.
- The ``s_axil_aclk`` tree is short, and a chain of buffers at its root brings its insertion delay to within 0.3 ns of ``clk``'s.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1``. Seven chains run on ``clk`` and one on ``s_axil_aclk``, so no chain crosses a domain and no lockup latch is needed. Chain *j* runs from ``scan_in[j]`` to ``scan_out[j]``, with chains 0 to 6 on ``clk`` and chain 7 on ``s_axil_aclk``. ``scan_en`` selects shift, and ``scan_mode`` bypasses the reset synchronizers and holds the design in test configuration. The scan ports stand in the RTL with their outputs tied low until the chains are stitched after global placement. Each ``scan_in`` pin drives its chain through a buffer at the pin and a delay cell beside the chain's first flop, which holds the port's hold time at the fast corner. In ``shift`` both clocks run at 25 MHz.

Timing budgets
--------------

Bank read
~~~~~~~~~

The bank read sets the period. The kit gives 7.41 ns from B_CLK to B_DOUT at the slow corner at the sharpest clock slew, and about 7.46 ns at a realistic slew and flop load. With 5% OCV that is 7.83 ns, and with 0.3 ns of uncertainty and about 0.3 ns of setup at the scan flop, about 1.5 ns remain for wire and skew. The read register therefore sits under the B_DOUT pins, there is no logic before it, and B_CLK must not arrive later than the read register's clock. The address path has time to spare, but its 0.85 ns hold requirement at the bank takes delay cells.

Port budgets
~~~~~~~~~~~~

Each budget is the period less the outside delay and the setup uncertainty. Every output is driven from a register at its pins, the input streams' TREADY included. Incoming ready signals (the pixel stream's TREADY, BREADY and RREADY) feed the next-state logic of those registers directly, within their input budgets, because a registered copy would repeat a transfer.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay
     - inside budget
   * - sample stream
     - ``clk``, 10 ns
     - 5.0 ns
     - 4.7 ns
   * - delay stream
     - ``clk``
     - 3.5 ns
     - 6.2 ns
   * - pixel stream
     - ``clk``
     - 4.0 ns
     - 5.7 ns
   * - AXI4-Lite
     - ``s_axil_aclk``, 20 ns
     - 9.0 ns
     - 10.4 ns
   * - scan
     - both, 40 ns in shift
     - 25% of the period
     - 

Stage balance
~~~~~~~~~~~~~

The six stages after the bank read register (E3 to E4 up to E8 to E9) must have worst setup arrivals within 1.5 ns of each other at the slow corner in ``func``.

Setup repair does not see these paths, because their slack is over 3 ns. Weak drivers on long lane nets set the latest stages, and a repair that buffers them makes its own stage earlier, so the spread can grow from both ends. After the routed setup repair, on the extraction of its wires, every stage and lane whose worst arrival lies more than 1.2 ns above the earliest stage's gets each driver on that path with over 0.5 ns of output slew buffered with a ``sg13g2_buf_4`` (where the kit has no stronger cell of that kind) or sized up one drive. The stages' own logic depth is left as it is.

Floorplan
---------

The core is sized for 54% utilization, counting the macros and the synthesized cells with scan flops in place, with a width-to-height ratio of 1.25. The six banks are 685.49 x 385.37 um each and the accumulator SRAM is 784.48 x 118.78 um, 1.68 mm2 of macros. With about 0.5 mm2 of cells the core is about 4.1 mm2, roughly 2,270 x 1,815 um. The outline is fixed at RTL freeze, where the frozen RTL gave a core of 2,253.60 x 1,803.06 um (477 rows of 4,695 sites) and a die of 2,301.60 x 1,855.98 um. The floorplan stage sets these figures, and the floorplan check holds the die and core to them exactly, so cells recovered later lower the utilization rather than the outline.

- The banks stand in two rows of three. The south row (lanes 0 to 2, west to east) sits on the core's bottom edge, mirrored about the x axis so that its pins face north. The north row (lanes 3 to 5) sits on the top edge with its pins facing south. The channel between the rows, about 1,000 um high, holds all the logic.
- A row of three banks is 2,056.5 um plus two gaps. The gaps are sized from the south pins (about 124 pins at the 0.48 um Metal2 pitch need about 60 um), so about 70 um each. Only Metal5 crosses an SRAM, so the gaps carry the south pins and every north-south route. No macro is turned by 90 degrees, because the pins are vertical Metal2 stubs.
- Each lane lies against its bank's pin edge. The lane's 32 bank read registers stand in the first row beside the bank, each centred on its B_DOUT pin, and are held there while the rest of the design is legalized. The bank read has the least margin of any path (about 1.5 ns after the SRAM's clock-to-output), so its wire is kept to the row's height.
- The 43 registers that take the delay stream's pins (TDATA, TVALID and the TREADY register) stand in the rows at their west pins and are held there in the same way. Placed freely, they moved towards their lanes, where they were clocked up to 0.5 ns after the mean of the port registers and missed hold from the input. The offsets now cross the channel after the register instead, up to 1.9 mm to the farthest lane.
- Together the two holds cost 83 mm of wire and 0.17 mW of the workload's power, most of it in the delay-stream offsets, and gained 0.11 ns of setup slack on the bank reads (fifth whole sign-off run).
- The stream registers, the fill's beat bus and the sequencer sit at the channel's west end and the tree at its centre. The accumulator SRAM lies in the east half of the channel at mid-height with its pins facing south, the accumulator logic under its pins, and finalize and the filter east of it, next to the pixel pins.
- The pins are those of release 1.2, because the chip has routed to them. Global placement reads them from a DEF that holds only the die, rows, SRAM macros and pins of that layout, in place of a pin placement, and sign-off's frozen check holds the ports, pins, pin order and outline to the same DEF.
- The register file sits where the south pins enter through the west gap. The band from the south bank row to 40 um above the register file's flops, and 40 um to either side of them, is placed at 50% of its sites. It holds the register file, the read multiplexer and the coefficient nets to the filter, which left its Metal2 at about 92% of the global-routing capacity in release 1.1, and release 1.2's change had to route through it. The clock root stands at the channel's centre, reached by a trunk from the ``clk`` pin in the east gap (Clock tree below).
- The half select, slot, signal index and word strobe fan out from the sequencer to six lanes up to 2 mm apart. They are cloned per lane after global placement, and the clone record lists each clone with its slack before and after.

Four or five lanes do not fit this floorplan at 54% utilization and 1.25:1 (at five lanes the core is about 2,140 um wide against a 2,196 um row), and seven lanes need an eighth macro in the channel. Another lane count needs a floorplan of its own, reviewed before it is taken.

Spare cells
-----------

The layout carries spare cells, so that a later change of the function can be made in the metal layers alone. Release 1.2's change, the ``SATURATED`` count made as a functional ECO, needed 20 flops, a clock gate with three ``sg13g2_buf_4`` cluster buffers, 46 fanout buffers, 30 hold delay cells and 7 new antenna diodes, all within about 190 x 170 um beside the register file. The spares are sized on that change.

.. list-table::
   :header-rows: 1

   * - cell
     - standard group
     - pack
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16
   * - ``sg13g2_slgcp_1``
     - 1
     - 2
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 2 each
   * - ``sg13g2_and2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 1 each
   * - ``sg13g2_buf_4``
     - 1
     - 4
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - 16
   * - ``sg13g2_antennanp``
     - 2
     - 4
   * - cells
     - 19
     - 51

- Standard groups stand on a diamond lattice over the channel and the gaps between banks, so that every placed standard cell lies within 250 um (Manhattan) of a group. A spare NAND2 input allows about 240 um of Metal2 at the antenna ratio of 200, and a metal-only change can add no diode, so every group holds diodes.
- A pack stands at the centre of the register file's cells and another at the centre of the sequencer's, where functional changes land. Each holds a register's worth of flops and hold cells, two clock gates and four cluster buffers. Finalize and the filter get a standard group each.
- The spares go in after the clock tree cells are fixed and legalized, before global routing, in free sites, with every other cell held in place. Their names start with ``spare_``. Every script that walks registers, clock gates or clock pins skips that prefix, and prints how many it skipped.
- Every input is tied low to shared ``sg13g2_tielo`` cells, at most 8 pins to a tie within 80 um, as elsewhere in the design. A spare flop's RESET_B is therefore asserted and its output is a known 0, and its CLK, SCE, SCD and D are tied. Outputs are open and diodes are unconnected. Spare flops are on no scan chain and no clock tree, so they cost no clock power.
- After the last hold round, a net that the extraction reads as open is routed again. The extraction binds each pin to one point of the wire, so a route that joins two parts of a net through a pin's own shape passes LVS but leaves the parts apart in the SPEF. Where a spare tie drives such a net, the pins apart from the tie move to the nearest tie of the same group with room, or to a new tie of the group at the centre of those pins when every tie holds 8.
- Spare gates are ``dont_touch``. Spare flops are not, because the tree builder stops on a ``dont_touch`` flop. A check on every stage's database after the insertion fails on a spare that is missing or has lost its ``dont_touch``.
- A metal-only change that uses a spare flop takes its pins off their ties (the ties stay), connects its clock pin to a cluster net with fewer than 8 loads or to a spare ``sg13g2_buf_4`` as a new cluster, its reset to a leaf of its domain's reset tree, and restitches its chain: SCD from the previous flop's Q, the next flop's SCD from its Q and SCE from a ``scan_en`` branch.

Access-error flags by metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``WRITE_ERROR`` and ``READ_ERROR`` to ``STATUS`` on release 1.3's layout, in the metal and via layers up to Metal5 alone, so the chip keeps release 1.3's base layers. The RTL and bench changes are patches (eco/rtl.patch, eco/model.patch, eco/tb.patch) applied to a copy, and the layout change is a gate list on named nets of the base netlist (eco/error_flags.txt):

- The ``STATUS`` word decode comes from two nets of the base's read multiplexer, one low for word addresses 0 to 3 and one high where ``araddr[3:2]`` is 01. The clear is that decode with the AR handshake.
- ``WRITE_ERROR`` is set from the inverse of the write strobe and the accepted-write net, which together give a write completed with SLVERR. ``READ_ERROR`` is set from the AR handshake and the D input of ``s_axil_rresp[1]``.
- Bits 2:1 of the old read value are 0 for ``STATUS``, so the flags are gated onto ``s_axil_rdata[2:1]`` by the decode, ahead of the read-data registers.
- The change takes 12 logic gates, a ``sg13g2_buf_4``, a delay cell and 2 flops from the register file pack and the standard group beside it (grid11). A spare is taken only where one of its kind is free within 250 um of the centre of the pins that it joins.
- The flags stay off the leaf gates (see Clock gating). No ungated register cluster with room lies within a cluster's span of the spare flops, so a spare ``sg13g2_buf_4`` beside them forms a new cluster on the ungated branch of the ``s_axil_aclk`` tree above the handshake clusters. The flags are therefore clocked ahead of the other registers of their clock, by 0.565 ns against their mean at the slow corner and 0.227 ns at the fast corner (sign-off's port skew), and the next flop of chain 7 takes its SCD through a spare delay cell.
- The flags are connected one at a time on the database as edited, so no net passes 8 loads, and are stitched into chain 7 as one hop, which makes that chain 242 flops long.
- Only the nets whose pins changed are routed again. A base net that only gains a pin keeps its wire and gets a branch. The router may move a neighbouring wire where a spare's output pin has no access without it, and those nets are listed with the change.

Power grid
----------

There is one supply pair, VDD and VSS. Metal1 and Metal5 both run horizontally in the kit, so the Metal1 follow-pin rails connect by via stacks to vertical TopMetal1 straps, which also carry the block's supply pins. The strap pitch puts at least two straps of each net over every gap between banks, so no row there is fed from its ends alone. Horizontal Metal5 straps run over the SRAMs, cross their Metal4 pins (VDD!, VDDARRAY! and VSS!) and join the TopMetal1 straps. The ring uses Metal5 and TopMetal1. TopMetal2 is left to the chip. Static IR drop is limited to 2% per rail at the workload's power, fed at the TopMetal1 pins. The block is one flat level, so the whole 2% belongs to it, and there is no flat timing across a hierarchy to add.
