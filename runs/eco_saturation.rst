Clamped-pixel count as a functional ECO
=======================================

Release 1.2 adds the ``SATURATED`` register (0x18) to the routed layout of release 1.1, commit 41929e9. The base's RTL, testbench and scripts are unchanged, so make still rebuilds its final database. eco/rtl.patch, eco/model.patch and eco/tb.patch are applied by ``make eco-src`` to a copy in build/eco/src, and ``make eco-synth`` synthesizes the copy with the base's script and settings. ``make eco`` then changes the base's final database in four stages, each with its database: the patch analysis (flow/eco_netlist.py), the netlist change and placement (flow/eco_place.tcl), the routing (flow/eco_route.tcl) and one timing round (flow/eco_timing.tcl), followed by the base's own fill and GDS scripts.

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

NETLIST

TIMING

ATTEMPTS

CORRELATION
