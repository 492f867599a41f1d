Seventh whole sign-off run, with the balanced clock tree
========================================================

``make signoff RECORD=1`` was run in a fresh clone of commit 3831441 with an empty build folder, four threads a stage and eight for detailed routing. The RTL is the frozen RTL of ffebc6f. The flow differs from the fifth run's by the clock tree (runs/clock_tree.rst), the fixed clock cells (runs/repeatability.rst), one more design repair after the routed timing repair, the hand-off set, the idle power at three corners and the 512-tile frame as own checks. The pending list was empty. The run took 86 minutes: the flow to GDS 41, the sign-off command 27, the own checks 18.

::

   PASS  electrical   19 of 19 items passed, 49 s
   PASS  slack        39 of 39 items passed, 50 s
   PASS  drc          3 of 3 items passed, 1603 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_dmas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   check          result    time  figure
   signoff        PASS     1608s  SIGNOFF PASS daisy_dmas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-sim       PASS      433s  SCAN PASS 8 chains, 771 shifts
   four-state     PASS       10s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency   PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power     PASS      367s  idle ratio 6.03% at the typical corner (1.8718 mW idle against 31.0390 mW busy), 5.95% slow, 6.08% fast, limit 15.0%
   stage-balance  PASS       11s  spread 0.653 ns, from E4-E5 at 8.003 ns to E5-E6 at 8.655 ns, limit 1.50 ns
   clock-report   PASS       41s  PASS fast
   ci-flow        PASS       10s  utilization 53.97%, aspect 1.250, core 2253.60 x 1803.06 um
   handoff        PASS      178s  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256
   frame-bench    PASS       51s  FRAME PASS: test=frame bit-exact against the model on the RTL in 4 s
   clone record   PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: sign-off and every own check

The record is not applicable in this run because ``--record`` wrote it. runs/signoff.csv is that file.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run
     - seventh run
   * - worst setup slack, func slow / typical / fast
     - +1.039 / +2.604 / +3.413 ns
     - +0.946 / +2.475 / +3.337 ns
   * - worst setup slack, shift slow
     - +4.005 ns
     - +4.280 ns
   * - worst hold slack, slow / typical / fast
     - +0.149 / +0.084 / +0.029 ns
     - +0.166 / +0.100 / +0.053 ns
   * - port skew clk, clock skew, clock latency
     - 0.444, 1.417, 4.612 ns
     - 0.165, 0.387, 3.479 ns
   * - global route overflow, router violations, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - power on the workload, of which SRAMs and clock
     - 67.50 mW, 35.91 and 12.11 mW
     - 67.17 mW, 35.91 and 12.17 mW
   * - static IR drop
     - 0.051% (0.608 mV)
     - 0.039% (0.473 mV)
   * - wire length
     - 1.886 m
     - 1.827 m
   * - placed cells, cell area, utilization
     - 31,906, 621,096 um2, 56.6%
     - 31,537, 614,650 um2, 56.4%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 90.0% / 85.0%

The worst setup path is now a recovery check on the core reset's fanout tree (runs/clock_tree.rst, Result), not a bank read. The flow's own final timing (``make route`` on a second build of the same commit, whose final DEF is the same) read +1.16 ns there, and +0.05 ns of hold at the fast corner.

Correction: the worst setup path of this run is the clock-gating check at the GATE pin of the leaf gate ``_26553_``, from ``s_axis_sample_tvalid`` (+0.946 ns), not the reset recovery, which had +3.685 ns (runs/power_recovery.rst, Timing correlation).

The hand-off set of this run passed its read-back checks, and ``make handoff-cases``, ``make own-cases`` and ``make frame-cases`` on the second build saw every case fail with its message. The hand-off files and their sha256 are listed in the run's summary.
