Daisy-DMAS integration notes
============================

``daisy_dmas`` is delivered as one flat hard macro of 2,301.60 x 1,855.98 um (4.272 mm2) on IHP SG13G2. These notes give what the chip needs to place it, feed it, clock it and time it. The ports and their behaviour are specified in the interface notes (Daisy-DMAS interface, Ports and Streams).

Hand-off views
--------------

``make views`` writes the set into ``build/flow/views/`` from the final database:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``daisy_dmas.lef``
     - abstract with every signal pin and the VDD and VSS pins, written by ``write_abstract_lef``
   * - ``daisy_dmas_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, from the extracted parasitics and propagated clocks
   * - ``daisy_dmas.v``
     - the final netlist
   * - ``daisy_dmas.spef``
     - the parasitics of the final layout
   * - ``daisy_dmas.func.sdc``, ``daisy_dmas.shift.sdc``
     - the block's constraints of each mode
   * - ``build/flow/final.gds``
     - the layout, written by ``make gds``

Each Liberty view is written in an OpenROAD session with only its own corner loaded. With several corners in one session the fast view took the slow corner's clock-to-output delays, which would hide hold misses at the chip level.

Notes on the views:

- The timing models carry no on-chip variation, and setup and hold are single values that ignore the input slew. The chip applies its own derates on top.
- The models are written without the SDC's port driving cell, because ``write_timing_model`` would otherwise count the driver's delay into every arc. The chip's own drivers are timed in its context.
- Only the functional mode is modelled. ``scan_en`` and ``scan_mode`` have pins but no arcs, and must be held low in functional mode.
- Ports that the interface notes define as unused (bit 7 of each delay byte, delay bytes 6 and 7, address bits 1:0) or constant (bit 0 of BRESP and RRESP, RDATA 31:16) have pins but no arcs.
- VDD and VSS appear in the Liberty as plain pins, without ``pg_pin`` groups. The netlist has no supply ports.
- The SDC files source the procedures in the sign-off command's ``sdc.tcl``, because the port budgets are referred to the mean clock arrival at the port registers. They serve the block on its own, not as chip-level constraints.

Placement and pins
------------------

- The macro is placed unrotated (R0 or MX). Its signal pins are on Metal2 (south edge) and Metal3 (west and east edges).
- Both input streams enter on the west edge, the pixel stream leaves on the east edge, and AXI4-Lite, both clocks, both resets and scan enter on the south edge through the gaps between the banks.
- The block routes its signals on Metal1 to Metal5. Its grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip and may cross the whole macro.

Power
-----

VDD and VSS are the vertical TopMetal1 straps and the ring. The chip joins them from TopMetal2 through TopVia2 over the straps. Where two TopMetal2 lines wider than 5 um run side by side for more than 50 um, they must stay 5 um apart (the kit's TM2.bR), straps and rings included. The block has no TopMetal2 of its own, so the rule falls only on the chip's grid above it.

The block's static IR drop is limited to 2% per rail at the sustained workload's power, measured from the TopMetal1 pins. As a flat block it takes the whole budget, so the chip's grid down to those pins comes on top.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``s_axil_aclk`` (50 MHz) must come from one source with aligned rising edges, because the paths between them are timed as synchronous single-cycle paths. The chip must balance the two clocks at the block's pins. Inside the block the ``s_axil_aclk`` tree's insertion delay is matched to ``clk``'s within 0.3 ns.

Both resets are asserted asynchronously and released inside the block through two-flop synchronizers. Their minimum lengths and the behaviour of each reset alone are in the specification (Daisy-DMAS specification, Resets).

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

Scan
----

Eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``s_axil_aclk``. ``scan_en`` selects shift and enables every clock gate, and ``scan_mode`` bypasses both reset synchronizers. Both clocks shift at 25 MHz.
