Fourth whole sign-off run, first from a clean checkout
======================================================

``make signoff RECORD=1`` was run in a fresh clone of commit 86519e6 with an empty build folder (frozen RTL of ffebc6f, flow scripts as of 24195ff). It rebuilt every stage from synthesis to GDS, ran ``signoff run signoff/daisy_dmas.toml --record`` in full and then every project check. The whole run took 105 minutes (flow 46, sign-off 38, own checks 21).

The layout came out identical to the last one built from the same scripts in the working build folder, on other cores: a partial sign-off run on a copy of that one (parasitics, slack, electrical, antenna, clocks) gave the same slacks and electrical misses to the last digit. The stages repeated exactly here (the fifth run's pair differed in one clock buffer's orientation). Against the third run, whose layout predates the antenna rounds after the routed repair, the antenna misses are gone.

::

   PASS  slack        39 of 39 items passed, 97 s
   OPEN  electrical   11 of 19 items passed, 94 s
   PASS  drc          3 of 3 items passed, 2274 s
   SIGNOFF OPEN daisy_dmas (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func slow / shift slow
     - +0.929 / +4.050 ns
   * - worst hold slack, func slow / fast
     - +0.139 / +0.016 ns
   * - port skew clk, clock skew
     - 0.498 ns (limit 0.5 ns), 1.359 ns
   * - pins over slew / capacitance limits
     - 4 / 2 (pending)
   * - antenna, DRC, router violations, LVS
     - 0, 0, 0, clean
   * - power, IR drop
     - 67.33 mW, 0.041% (0.49 mV)
   * - placed cells, cell area, utilization
     - 31,812, 618,966 um2, 56.5%
   * - idle power ratio
     - 8.42% (2.237 mW against 26.558 mW)
   * - stage balance (placed database)
     - 0.998 ns spread
   * - scan shift simulation
     - 8 chains, 771 shifts, pass

The two electrical misses were the only open items:

- ``u_fir.coefficient_1[12]_reg/D`` at 2.764 ns against 2.507 ns. Its driver, an ``o21ai_1`` by the register file at x = 962 um, drives a 917 um wire to the filter. The routed repair saw the net just inside the limit.
- ``B_DOUT[16]`` of bank 2 at 84.8 fF against 64 fF. The global placer had pulled the read register of bit 16 to x = 1,650 um, 330 um from its pin, towards the half-word select, although the specification places every read register under its pin.

The fix (commit 8421e6a) holds the 192 read registers in the first row beside their banks, each centred on its B_DOUT pin, and the 43 delay-stream port registers in the rows at their west pins, while the rest is legalized. Slew and capacitance are repaired to 80% of the limits at global routing and after detailed routing. The fifth run judges that layout.

The run also found a fault in the summary of ``make signoff``: it closed with "PASS: sign-off and every own check" although the sign-off verdict was OPEN. The summary now closes with OPEN in that case (commit 8e7ec19).
