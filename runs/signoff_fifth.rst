Fifth whole sign-off run, signed off
====================================

``make signoff RECORD=1`` was run in a fresh clone of commit 8a7d1b3 with an empty build folder. The RTL is the frozen RTL of ffebc6f. The flow differs from the fourth run only by commit 8421e6a (bank read and delay-stream registers held at their pins, slew and load repaired to 80% of the limits) and the stage balance measured on the final layout (340ff65). The pending list was empty. The run took 99 minutes: flow 49, sign-off 35, own checks 15.

::

   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  drc          3 of 3 items passed, 2089 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_dmas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record is not applicable in this run because ``--record`` wrote it. runs/signoff.csv is that file, and later runs are compared with it.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - worst setup slack, func slow / typical / fast
     - +0.929 / +2.746 / +3.504 ns
     - +1.039 / +2.604 / +3.413 ns
   * - worst setup slack, shift slow
     - +4.050 ns
     - +4.005 ns
   * - worst hold slack, slow / typical / fast
     - +0.139 / +0.078 / +0.016 ns
     - +0.149 / +0.084 / +0.029 ns
   * - port skew clk, clock skew
     - 0.498 ns, 1.359 ns
     - 0.444 ns, 1.417 ns
   * - pins over slew / capacitance limits
     - 4 / 2
     - 0 / 0 (worst 0.510 ns against 0.595 ns at a bank's B_MEN, 44.3 fF against 64 fF at an accumulator A_DOUT)
   * - global route overflow, antenna, router violations, DRC, LVS
     - 0, 0, 0, 0, clean
     - 0, 0, 0, 0, clean
   * - power on the workload, of which SRAMs and clock
     - 67.33 mW
     - 67.50 mW, 35.91 and 12.11 mW
   * - static IR drop, VDD / VSS
     - 0.041%
     - 0.044% / 0.051% (0.608 mV)
   * - wire length
     - 1.803 m
     - 1.886 m
   * - placed cells, cell area, utilization
     - 31,812, 618,966 um2, 56.5%
     - 31,906, 621,096 um2, 56.6%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 86.7% / 85.0%

The setup slack gained 0.11 ns because the read registers now sit under B_DOUT, where the bank read path has its least margin. The two placement holds added 83 mm of wire and 0.17 mW, most of it from the delay-stream registers, which now send their offsets from the west pins to lanes up to 1.9 mm away. The clk port registers' worst clock arrival is now ``s_axis_delay_tready_reg`` at 4.860 ns against a mean of 4.416 ns.

The bank read paths, from B_CLK through B_DOUT to the read registers, have a worst slow-corner slack of 1.813, 2.426, 1.920, 1.789, 2.397 and 1.818 ns in lanes 0 to 5. These come from an OpenSTA session (slow Liberty, functional SDC, the final SPEF) on the layout built from the same commit in the working build folder, not from the sign-off run. That layout differs from the run's only in the orientation of one clock buffer of ``s_axil_aclk`` and a few wires at it, and its sign-off hold slack was 0.03 ps larger. The stages therefore do not always repeat to the last shape, even at their pinned thread counts. In the worst one, lane 3, B_CLK arrives at 4.129 ns (late), B_DOUT[30] follows 7.813 ns later with the 5% derate, and the read register's clock arrives at 3.975 ns (early), with 0.380 ns of common-path pessimism returned.

The power grid of that layout (``make grid-picture``, TopMetal1 straps in orange, Metal5 straps wider than 1.5 um in blue, SRAM outlines in grey) is runs/power_grid.png.

The mutant draw caught 26 of 30 and 17 of 20, with the seven survivors listed in the verification notes. The tool set aside one mutant of bank 3's write enable by its RAM rule and drew another.

Project checks
--------------

``make signoff`` closed with this table (``build/flow/reports/own_checks.txt``)::

   check          result    time  figure
   signoff        PASS     2095s  SIGNOFF PASS daisy_dmas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-sim       PASS      426s  SCAN PASS 8 chains, 771 shifts
   four-state     PASS        9s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency   PASS        3s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power     PASS      425s  idle ratio 8.84% (2.3679 mW idle against 26.7975 mW busy), limit 15.0%
   stage-balance  PASS       13s  spread 0.998 ns, from E4-E5 at 8.954 ns to E3-E4 at 9.952 ns, limit 1.50 ns
   clock-report   PASS       40s  PASS fast
   ci-flow        PASS       12s  utilization 53.97%, aspect 1.250, core 2253.60 x 1803.06 um
   clone record   PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: sign-off and every own check

- The idle power is an estimate: the bench's activity is zero-delay, and the cells are taken at the typical corner. The idle window is 1,000 clk cycles (10 us) of the workload run after START, configured and waiting with both input streams held empty, and the busy window is the run's tile.
- The stage balance is now measured on the final database with propagated clocks and extracted wires, so each arrival includes its launch clock's insertion delay. The spread is 0.998 ns, the same figure as on the placed database with ideal clocks, between other stages.
- The clock report gives clk a register skew of 1.351 ns at the slow corner (3.735 to 5.086 ns), the widest under the fill's root gate, and ``s_axil_aclk``'s mean insertion 0.237 ns above clk's (limit 0.3 ns). Every bank's B_CLK arrives before its first read register, by 0.25 to 0.92 ns.
- The scan shift simulation runs with typical delays and without timing checks.

Not run
-------

The hand-off views (``make views``) are not part of ``make signoff``. They were written once from the layout built from the same commit in the working build folder, and the LEF and the three Liberty files passed their read-back checks. Those checks were seen to fail once each on a bad input in a scratch folder: a LEF cut short, a LEF with one pin removed and a wrong height, a Liberty cut short, a Liberty with one pin removed, and an empty Liberty.
