Daisy-DMAS interface
====================

This note specifies what is seen at the ports and registers of ``daisy_dmas``, fully enough to verify the block from its pins. The function behind it is given in the Daisy-DMAS specification. Every output is driven from a register, and all inputs are sampled on the rising edge of their clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``s_axil_aclk``
     - in
     - 1
     - 
     - south
     - register clock, 50 MHz, rising edges aligned with ``clk``
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - south
     - register and core reset, active low
   * - ``s_axis_sample_tdata``
     - in
     - 128
     - ``clk``
     - west
     - eight signed 16-bit samples, sample *j* in bits 16j+15:16j
   * - ``s_axis_sample_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - 
   * - ``s_axis_sample_tready``
     - out
     - 1
     - ``clk``
     - west
     - 
   * - ``s_axis_delay_tdata``
     - in
     - 64
     - ``clk``
     - west
     - window offset of lane *l* in bits 8l+6:8l
   * - ``s_axis_delay_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - 
   * - ``s_axis_delay_tready``
     - out
     - 1
     - ``clk``
     - west
     - 
   * - ``m_axis_pixel_tdata``
     - out
     - 16
     - ``clk``
     - east
     - filtered pixel, signed
   * - ``m_axis_pixel_tuser``
     - out
     - 16
     - ``clk``
     - east
     - pixel index in the frame, 128 t + p
   * - ``m_axis_pixel_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last pixel of a tile (p = 127)
   * - ``m_axis_pixel_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - 
   * - ``m_axis_pixel_tready``
     - in
     - 1
     - ``clk``
     - east
     - 
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``s_axil_aclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1
     - ``s_axil_aclk``
     - south
     - 
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1
     - ``s_axil_aclk``
     - south
     - 
   * - ``s_axil_wdata``
     - in
     - 32
     - ``s_axil_aclk``
     - south
     - 
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - south
     - must be all ones
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - south
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - ``s_axil_aclk``
     - south
     - 
   * - ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - ``s_axil_aclk``
     - south
     - 
   * - ``s_axil_rdata``
     - out
     - 32
     - ``s_axil_aclk``
     - south
     - 
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, low in functional use
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode, low in functional use
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``s_axil_aclk``
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - chain outputs

Registers
---------

The register file sits in the ``s_axil_aclk`` domain. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - range
     - content
   * - 0x00
     - ``CONTROL``
     - W
     - 
     - any value, bits 31:1 ignored
     - bit 0 ``START``; reads as 0
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - 
     - bit 0 ``BUSY``; bit 1 ``WRITE_ERROR`` and bit 2 ``READ_ERROR``, sticky, cleared by a read of ``STATUS``; bits 31:3 read as 0
   * - 0x08
     - ``SIGNAL_COUNT``
     - RW
     - 4096
     - 1 to 4096
     - number of signals *S* in the capture
   * - 0x0C
     - ``SHIFT``
     - RW
     - 0
     - 0 to 31
     - finalize shift; the divisor is 2 to the power SHIFT + 1
   * - 0x10
     - ``STRIP_TILES``
     - RW
     - 1
     - 1 to 512
     - tiles in one column strip
   * - 0x14
     - ``FRAME_TILES``
     - RW
     - 1
     - 1 to 512
     - tiles in one frame
   * - 0x18
     - ``SATURATED``
     - R
     - 0
     - 
     - bits 16:0 the number of clamped pixels of the current frame, or of the last frame once ``BUSY`` is clear; bits 31:17 read as 0
   * - 0x20 + 4j
     - ``COEF0`` to ``COEF7``
     - RW
     - ``COEF7`` 0x4000, others 0
     - any 16-bit value
     - filter tap *j* in bits 15:0, signed Q1.14; bits 31:16 are ignored and read as 0

Every other address reads as 0 with SLVERR and refuses writes with SLVERR.

A pixel is counted in ``SATURATED`` when its rounded quotient in finalize lies outside the 16-bit range, above 32,767 or below -32,768, so that the saturation rule of the specification (Finalize) changes its value. A quotient that rounds to exactly -32,768 is not counted. The filter's own saturation is not counted. A frame holds at most 65,536 pixels, so the 17-bit count never wraps.

- A START that is accepted clears the count at the ``s_axil_aclk`` edge after the one at which its BVALID rises.
- While ``BUSY`` is set, a read returns the number of pixels that finalize has completed so far. The order against a pixel in flight is free.
- A read whose AR handshake follows the edge at which ``BUSY`` reads clear returns the frame's exact count, which stays until the next START or reset.
- The count reads 0 after either reset, alone or together.

``WRITE_ERROR`` and ``READ_ERROR`` let the firmware see a refused access where the bus bridge in front of the block does not pass BRESP or RRESP on:

- ``WRITE_ERROR`` (bit 1) is set at the edge at which BVALID rises with BRESP = SLVERR, for every refusal case of the write outcome table below, the core in reset included.
- ``READ_ERROR`` (bit 2) is set at the edge of the AR handshake of a read that returns SLVERR, a read of an unmapped address.
- Both are cleared at the edge of the AR handshake of a read of ``STATUS``, which returns their values from before that edge. Where a set and that clear fall on one edge, the set wins, so that no refusal is lost: the flag reads 1 at the next read of ``STATUS``.
- Both read 0 after ``s_axil_aresetn``. ``rst_n`` alone leaves them as they are.
- A write to ``STATUS`` is refused (SLVERR) and so sets ``WRITE_ERROR``; it clears nothing. A read of any other register, refused or not, clears nothing.
- Bits 31:3 of ``STATUS`` read as 0.

Write outcomes
~~~~~~~~~~~~~~

A write is checked in this order, and the first rule that applies decides it. A refused write (SLVERR) changes no register but ``STATUS``, whose ``WRITE_ERROR`` it sets.

.. list-table::
   :header-rows: 1

   * - case
     - BRESP
     - effect
   * - address unmapped, ``STATUS`` or ``SATURATED``
     - SLVERR
     - none
   * - WSTRB not 0xF
     - SLVERR
     - none
   * - the core is in reset (the write is decided from the third ``s_axil_aclk`` edge after ``rst_n`` falls to the end of the hold-off)
     - SLVERR
     - none (only a write accepted before the hold-off can reach this case)
   * - ``BUSY`` set, any other register
     - SLVERR
     - none
   * - value out of range (whole 32-bit WDATA compared, coefficients aside)
     - SLVERR
     - none
   * - ``CONTROL`` with bit 0 set
     - OKAY
     - starts a frame, ``BUSY`` set
   * - ``CONTROL`` with bit 0 clear
     - OKAY
     - none
   * - any other register
     - OKAY
     - value stored

Reads always return OKAY on mapped addresses, also while ``BUSY`` is set. A read of an unmapped address returns 0 with SLVERR and sets ``READ_ERROR``.

AXI4-Lite handshakes
--------------------

- AW and W are accepted independently and may arrive in either order or together. Each is held until the write completes, and AWREADY or WREADY stays low while its channel holds a request. BVALID rises with BRESP at the edge after the later of the two handshakes, and the write takes effect at that edge. AWREADY and WREADY are high again from the edge of the B handshake.
- One read is taken at a time. ARREADY is high while no read is pending. RDATA and RRESP are registered on the AR handshake. RVALID rises at the edge after the AR handshake and falls at the edge of the R handshake.
- BREADY and RREADY may be held low for any number of cycles. BVALID, BRESP, RVALID, RDATA and RRESP hold their values until the handshake, and every request gets exactly one response.
- A read and a write are served independently. Where a read's AR handshake comes after the B handshake of a write to the same register, the read returns the written value. Where the two overlap, the order is free: the read returns the value before or after that write.
- ``BUSY`` is set at the edge at which the START write's BVALID rises.
- While the core is in reset after ``rst_n``, AWREADY and WREADY are low and reads are served. While ``s_axil_aresetn`` is low every ready and valid output of the slave is low, and a transfer in flight is lost.

Streams
-------

All three streams follow AXI4-Stream: a beat moves on a rising ``clk`` edge where TVALID and TREADY are both high, TVALID never waits for TREADY, and TDATA, TUSER and TLAST hold while TVALID is high without TREADY.

Sample stream
~~~~~~~~~~~~~

- TREADY is low outside a frame and in reset. Within a frame the fill accepts exactly :math:`16 S T` beats, in the order of the specification, then lowers TREADY until the next frame.
- TREADY is low while the half that the next beat belongs to is still being read by the pass two before it. It also falls while the lane of the next beat is still writing its previous beat, which happens with partial slots of fewer than four windows. The beat in flight is held in a skid buffer, so no beat is lost or repeated at any TREADY pattern or TVALID pattern.

Delay stream
~~~~~~~~~~~~

- TREADY is low outside a frame and in reset. Within a frame the sequencer accepts exactly :math:`1024 P T` words.
- There is no skid buffer. TREADY is registered and computed from the next state, so a word is accepted only where it enters the lanes on the same edge. It is low at the start of a pass until the pass's half is full, and in the first pass of a tile while the buffer that the word's pixel writes still holds that pixel for the drain.
- A word's contribution reaches the accumulator exactly nine cycles after its acceptance, in every lane.

Pixel stream
~~~~~~~~~~~~

- The pixels of a frame leave in order of *t* and then *p*, 128 beats a tile, with TLAST on each tile's last pixel and TUSER = 128 t + p.
- TREADY may be held low for any number of cycles. The engine then stops taking delay words in the first pass of the tile after next, at the first pixel whose buffer entry has not yet been drained, and no pixel is lost or repeated.
- ``BUSY`` clears within four ``clk`` cycles after the frame's last pixel is accepted, so a read of ``STATUS`` whose AR handshake comes later returns it clear.
- While TREADY is high, a tile's first pixel is offered (TVALID high) 36 cycles after the edge that accepts the tile's last delay word. In the first frame after either reset it takes 37 cycles, because finalize's input is not ready in the first cycle that its gated clock runs after the reset. The later tiles of that frame keep the extra cycle as long as each tile's drain follows the one before without a gap, as back-to-back single-pass tiles do. After the first gap it is 36 cycles for the rest of the frame. From the next frame on it is 36 cycles again. A low TREADY only adds to these figures.

Stalls and boundaries
~~~~~~~~~~~~~~~~~~~~~

Stalls on any stream, at a beat, pass or tile boundary, change no pixel value and no pixel order. Gaps in the delay stream inside a pixel delay the contributions but not their sum.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - register file
     - frame
     - ports
   * - ``s_axil_aresetn`` low, at least 2 ``s_axil_aclk`` cycles
     - defaults
     - aborted, ``BUSY`` clear
     - every ready and valid output low until the reset is released
   * - ``rst_n`` low, at least 4 ``s_axil_aclk`` cycles
     - kept
     - aborted, ``BUSY`` clear
     - stream TREADY, pixel TVALID, AWREADY and WREADY low from the third ``s_axil_aclk`` edge after ``rst_n`` falls, the last edge that can take a transfer, and AWREADY and WREADY high again from the fourth ``s_axil_aclk`` edge after ``rst_n`` rises (each one edge later where ``rst_n`` changes within the synchronizer's setup time); reads served

After either reset the block is idle. The block keeps no trace of an aborted frame. Before the next START the sample and delay sources must restart at a frame's first beat and word, and the pixel sink must drop the partial tile. A START is accepted from the first write after the hold-off, and a read in the first cycle after a reset ends returns the register contents (defaults after ``s_axil_aresetn``, the kept values after ``rst_n`` alone). ``SATURATED`` reads 0 after either reset, because the count is cleared with the core. ``WRITE_ERROR`` and ``READ_ERROR`` read 0 after ``s_axil_aresetn`` and keep their values through ``rst_n`` alone.
