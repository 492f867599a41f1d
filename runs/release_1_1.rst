Release 1.1
===========

Release 1.1 is commit 41929e9. ``make signoff RELEASE=1`` was run in a fresh clone of that commit with an empty build folder, four threads a stage and eight for detailed routing, so that the sign-off command ran with ``--release`` and compared the run with runs/signoff.csv, the record of the third whole run of the power and area recovery (commit 4533097, runs/power_recovery.rst). The two commits differ only in documents and records. The pending list was empty. The run took 47 minutes: the flow to GDS 27, the sign-off command 7, the own checks and the hand-off set 13.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 10 s
   PASS  bench        14 of 14 items passed, 22 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  crossings    4 of 4 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  corners      12 of 12 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        39 of 39 items passed, 58 s
   PASS  macros       11 of 11 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  constrained  19 of 19 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 100 s
   PASS  exceptions   3 of 3 items passed, 100 s
   PASS  sdc          21 of 21 items passed, 101 s
   PASS  gatesim      20 of 20 items passed, 138 s
   PASS  power        4 of 4 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  ir           2 of 2 items passed, 270 s
   PASS  drc          3 of 3 items passed, 387 s
   PASS  lvs          11 of 11 items passed, 399 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   check          result    time  figure
   signoff        PASS      403s  SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   scan-sim       PASS      254s  SCAN PASS 8 chains, 771 shifts
   four-state     PASS        7s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency   PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power     PASS      301s  idle ratio 6.22% at the typical corner (1.7014 mW idle against 27.3327 mW busy), 6.13% slow, 6.26% fast, limit 15.0%
   stage-balance  PASS        9s  spread 0.973 ns, from E4-E5 at 8.223 ns to E3-E4 at 9.196 ns, limit 1.50 ns
   clock-report   PASS       39s  PASS fast
   ci-flow        PASS        7s  utilization 53.97% at the fixed outline, aspect 1.250, core 2253.60 x 1803.06 um
   handoff        PASS      164s  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256
   frame-bench    PASS       38s  FRAME PASS: test=frame bit-exact against the model on the RTL in 3 s
   clone record   PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: sign-off and every own check

Record comparison
-----------------

The record check compared 20 figures with runs/signoff.csv, each within 2%, and every one came out equal to its recorded value, for example::

   setup_slack_ns     1.131, recorded as 1.131 (within 0.2)
   hold_slack_ns      0.062976, recorded as 0.062976 (within 0.2)
   power_mw           63.466, recorded as 63.466 (within 1.27)
   cell_area_um2      5.6243e+05, recorded as 5.6243e+05 (within 1.12e+04)
   wire_length_um     1.7643e+06, recorded as 1.7643e+06 (within 3.53e+04)

The final DEF is that of the third whole run, sha256 ``dbcd6e1c0ed221b62b24cccbf5bd68b1efdd257b68457e0ffdcea091a19b6563``, the third clean build of that code to write it, so every figure of the README's tables holds for this release.

Hand-off set
------------

The set is ``build/flow/handoff/`` of the run, with ``daisy_dmas.sha256`` beside it. Every file is byte for byte the one that both clean builds of the third whole run wrote::

   daisy_dmas.gds              45164854 0045a2880e143914781d0ebe1038f5f9b23ea60237823471865170a6e833a5c7
   daisy_dmas.lef                517120 8c0f7877d433f840eacf962eaba9c1de62dff5bc1a8addf865687a2d505417f1
   daisy_dmas.v                 8264016 8d2e16af247fad14931c57149f4d5592149c4474edcd7a2012eb734d76c23272
   daisy_dmas.spef             29788639 255915f0bd868078ed0d6cf718ef8b8c690d8bd80709d5d9449ce2817fbf2714
   daisy_dmas_func_slow.lib      236890 56a424fd55878674b5e20943a83e6e2d0c4c45afa2298c8841818c62f606d5a3
   daisy_dmas_func_typ.lib       236887 9cc49f22810c188dcca6e49d79a94e5bb992d2eedf235f50c3ab049605eb5072
   daisy_dmas_func_fast.lib      236891 72e896a56028c0dab802bfb4ad1db99091e46f46932a10f1e5283bae098d944e
   daisy_dmas_shift_slow.lib     237056 bbb674c372691032c0837fdbe625ef10299fcffa9e30487f382096ae21327fd6
   daisy_dmas_shift_typ.lib      237053 231788737b731c0eaf984483b164fd3baf38a74ad0127c4779fbc3a25c306007
   daisy_dmas_shift_fast.lib     237057 9bc71fd6b506f81e8a50402baf52f3e98aa5cc2d570e3e7881a8c8dbaab3ba63
   daisy_dmas_func_slow.sdc        5128 71cfb4dd5b869716f3a38971029fa09a38072241c2c413cb5e6e272f8f0ebabf
   daisy_dmas_func_typ.sdc         5125 96e76da6ea934d2c8cff5ac509b3a86999a7c3e95179f289b306c532133756d6
   daisy_dmas_func_fast.sdc        5126 dd863a3dafc6650b8bf1f7ba56735d59936d3fad3c41df8430d1cc300c3035dd
   daisy_dmas_shift_slow.sdc       5150 4367387f38f1601a5ff36c19daa3c972555700e8b395e5ac7c1e1312a72f1da2
   daisy_dmas_shift_typ.sdc        5148 28aa2fb44f6c0277adb2c22fd6fd86ea4abd2b802468f875932b8bfd351649b2
   daisy_dmas_shift_fast.sdc       5149 9f12beb4da8c61b7decd0d5007896ba019596da05afd9343fbcb19b2118285b8

The LEF, Liberty and SDC views name the final DEF and its sha256, the SPEF carries a fixed ``*DATE`` line and the GDS no dates (runs/power_recovery.rst, Views that repeat).
