Clock tree balance for release 1.3
==================================

The base layout of commit b85036d has a ``clk`` register skew of 0.479 ns at the slow corner, against the specification's 0.5 ns, and ``s_axil_aclk`` port skew of 0.359 ns. Two causes were traced on release 1.1 (Clamped-pixel count as a functional ECO, Release 1.1 loose ends). The skew balance started only from the ``clk`` port, so the 17 ungated AXI4-Lite handshake registers sat about 0.35 ns ahead of the 222 behind leaf gates. The balance also measured its ``sg13g2_buf_2`` delay buffers where ``insert_buffer`` left them, overlapping and with no wire between the links of a chain, and the legalization after it spread them. This record covers the change to ``flow/7_cts.tcl`` in commit 6956c02.

What changed
------------

- The balance runs from each clock's own port, each clock to its own latest register. The ``s_axil_aclk`` root chain is sized afterwards, as before.
- Each round's buffers are legalized before the next round measures. The rounds stop when none goes in (at most 8).
- After the stage's hold repair and its legalization, the clock cells are set FIRM and the tree is measured and balanced again. Setup and hold are then repaired once more.
- The stage prints late arrivals by clock and root gate after the balance, after the repair and at its end.
- Every walk over registers, clock gates or clock pins skips instances named ``spare_*`` and prints ``WALK: spare cells skipped: N``.

No stage inserts spare cells yet. To see the skip work, we added two ``sg13g2_sdfrbpq_1``, one ``sg13g2_slgcp_1`` and one ``sg13g2_buf_4``, all inputs on one ``sg13g2_tielo``, to a scratch copy of the scan stitching database and ran the stage on it. It ran to the end with ``leaf gate split: spare cells skipped: 1``, ``clock tree: spare cells skipped: 1`` and ``skew balance: spare cells skipped: 2``, and its arrivals came within a picosecond of those without the spares. b85036d's script stopped on the same database with ``Error: 7_cts.tcl, 112 invalid command name "NULL"``, at the spare gate's missing GCLK net.

The base layout is a clean build of b85036d. The layout of 6956c02 was built from a copy of that build, so its stages from the tree on ran on the same scan stitching database (``taskset -c 4-7 make route FLOW_CPUS=4-7 ROUTE_CPUS=4-7 ROUTE_THREADS=4``). Figures come from ``make clock-report`` and from ``signoff run signoff/daisy_dmas.toml --only timing`` on each final layout.

Tree stage
----------

Base (b85036d), from its tree stage log. The balance stopped at its round limit with 20 buffers still going in:

::

    skew balance round 0: clk registers 1.796 to 3.657 ns, 518 buffers
    skew balance round 4: clk registers 3.439 to 3.612 ns, 20 buffers

Commit 6956c02:

::

    skew balance tree round 0: clk registers 1.796 to 3.657 ns, s_axil_aclk registers 0.711 to 1.307 ns, 539 buffers
    skew balance tree round 5: clk registers 3.489 to 3.621 ns, s_axil_aclk registers 1.153 to 1.281 ns, 1 buffers
    skew balance tree round 6: clk registers 3.490 to 3.621 ns, s_axil_aclk registers 1.153 to 1.281 ns, 0 buffers
    after repair arrivals clk          all             4966 registers, 3.543 mean 3.490 to 3.621 ns, spread 0.131
    skew balance repair round 0: clk registers 3.490 to 3.621 ns, s_axil_aclk registers 3.603 to 3.731 ns, 0 buffers
    end of stage arrivals clk          all             4966 registers, 3.543 mean 3.490 to 3.621 ns, spread 0.131
    end of stage arrivals s_axil_aclk  all              240 registers, 3.661 mean 3.603 to 3.731 ns, spread 0.128

The spread that the balance reached now leaves the stage unchanged. The hold cells' legalization moved no delay buffer, so the second balance found nothing to add.

``flow/clock_report.tcl`` on the tree stage database, with placement estimates (slow corner, midway arrivals) gave a ``clk`` skew of 0.228 ns for the base and 0.127 ns for 6956c02. For ``s_axil_aclk`` the figures were 0.574 and 0.121 ns. On the global routing database, with the same estimates, ``clk`` gave 0.267 and 0.192 ns.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - b85036d
     - 6956c02
   * - ``clk`` register skew, slow / typical / fast
     - 0.479 / 0.306 / 0.253 ns
     - 0.352 / 0.242 / 0.212 ns
   * - ``s_axil_aclk`` register skew, slow
     - 0.527 ns
     - 0.110 ns
   * - port skew (sign-off), ``s_axil_aclk``, slow
     - 0.359 ns
     - 0.062 ns
   * - port skew (sign-off), ``clk``, slow
     - 0.215 ns
     - 0.162 ns
   * - mean insertion, slow, ``clk`` / ``s_axil_aclk``
     - 3.252 / 3.429 ns (+0.176)
     - 3.218 / 3.448 ns (+0.230)
   * - hold between the clocks, fast, ``clk`` to ``s_axil_aclk`` / back
     - 0.283 / 0.541 ns
     - 0.294 / 0.469 ns
   * - sign-off hold, func, fast
     - +0.061 ns
     - +0.063 ns
   * - delay buffers / ``s_axil_aclk`` root chain / hold cells
     - 936 / 20 / 708
     - 947 / 19 / 676
   * - clock network power, typical, default activity
     - 9.77 mW
     - 9.77 mW

Sign-off lines of 6956c02:

::

    port_skew/func/slow_1p08V_125C/s_axil_aclk 0.061614 ns (at most 0.6), s_axil_rvalid_reg/CLK at 3.429, mean 3.491; 0 of 67 port registers over
    port_skew/func/slow_1p08V_125C/clk 0.16164 ns (at most 0.5), g_lane[1].u_lane.offset[0]_reg/CLK at 3.162, mean 3.323; 0 of 372 port registers over

What is left
------------

Routing still adds 0.22 ns to the ``clk`` skew. On the final layout of 6956c02 a register's arrival is 0.156 ns earlier on average than the tree stage estimated, and the difference spreads over 0.307 ns. The means of the taps alone spread over 0.235 ns. We traced the error net by net on b85036d's final layout, placement estimate against extraction on the same database. Most clock nets of 200 um or more come out 0.01 to 0.02 ns faster than estimated, and a tap's error grows with the number of such nets above it (9 above ``clock_tap_3``, 0.126 ns, and 4 above ``clock_tap_47``, 0.037 ns). Their wire delay falls to about a quarter of the estimate, as it would on Metal4 or Metal5, but we did not read their layers. Other values for the clock wire's resistance and capacitance as a whole gave no better fit (15 pairs, range of the error 0.296 to 0.601 ns against 0.300 ns with the platform's values), and an estimate from a fresh global route gave 0.284 ns.

We also tried buffering the long clock wires every 175 um in place of 350 um, to shorten those nets. ``repair_clock_nets`` then put in 201 buffers on 51 nets, the latest ``clk`` register came to 7.171 ns, and the stage ended at a spread of 0.503 ns. We dropped it at the tree stage.

The ``s_axil_aclk`` root chain is sized on the same estimates, so ``clk``'s mean comes out about 0.12 ns further ahead than ``s_axil_aclk``'s after routing. The difference is +0.230 ns against the limit of 0.3 ns. A build that rounds the chain length down in place of to the nearest (18 buffers in place of 19, the ``clk`` tree unchanged at the tree stage) gave +0.112 ns, fast hold between the clocks of 0.223 and 0.434 ns, and a ``clk`` register skew of 0.370 ns at the slow corner, 0.018 ns more from routing alone. We kept rounding to the nearest. The two builds show how far routing alone moves the skew.

Both final layouts fail sign-off's func slow setup (-1.136 ns for b85036d, -1.052 ns for 6956c02) and its capacitance and slew items. The path runs from ``u_sequencer.word_slot[0]_reg`` through a ``sg13g2_buf_1`` fanout buffer that drives 518 fF (``fanout13580``, 2.47 ns), so the clock tree plays no part in it.

Not run: the own checks other than the clock report, the stage balance, the scan shift simulation and a whole ``make signoff``.
