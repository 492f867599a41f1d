Release 1.0
===========

Release 1.0 is commit 4cd99f8. ``make signoff RELEASE=1`` was run in a fresh clone of that commit with an empty build folder, four threads a stage and eight for detailed routing, so that the sign-off command ran with ``--release`` and compared the run with runs/signoff.csv, the record of the seventh run (commit 3831441). The two commits differ only in documents and records. The pending list was empty. The run took 62 minutes: the flow to GDS 40, the sign-off command 7, the own checks and the hand-off set 14.

Verdict
-------

::

   PASS  drc          3 of 3 items passed, 426 s
   PASS  lvs          11 of 11 items passed, 427 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS daisy_dmas: 30 passed; not applicable: frozen, rebuilt, levels, faults

   check          result    time  figure
   signoff        PASS      431s  SIGNOFF PASS daisy_dmas: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan-sim       PASS      277s  SCAN PASS 8 chains, 771 shifts
   four-state     PASS        8s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency   PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power     PASS      292s  idle ratio 6.03% at the typical corner (1.8718 mW idle against 31.0390 mW busy), 5.95% slow, 6.08% fast, limit 15.0%
   stage-balance  PASS       10s  spread 0.653 ns, from E4-E5 at 8.003 ns to E5-E6 at 8.655 ns, limit 1.50 ns
   clock-report   PASS       45s  PASS fast
   ci-flow        PASS        8s  utilization 53.97%, aspect 1.250, core 2253.60 x 1803.06 um
   handoff        PASS      162s  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256
   frame-bench    PASS       40s  FRAME PASS: test=frame bit-exact against the model on the RTL in 3 s
   clone record   PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: sign-off and every own check

Record comparison
-----------------

The record check compared 20 figures with runs/signoff.csv, each within 2%, and every one came out equal to its recorded value, for example::

   setup_slack_ns     0.94635, recorded as 0.94635 (within 0.2)
   hold_slack_ns      0.053272, recorded as 0.053272 (within 0.2)
   power_mw           67.172, recorded as 67.172 (within 1.34)
   wire_length_um     1.8274e+06, recorded as 1.8274e+06 (within 3.65e+04)

The final DEF is the seventh run's, sha256 ``4ccfe7163b9a41dcc436aa6087677b81474e98108813b5fd5176876886cd7ed0``, so every figure of the README's table holds for this release.

Hand-off set
------------

The set is ``build/flow/handoff/`` of the run, with ``daisy_dmas.sha256`` beside it::

   daisy_dmas.gds              46074718 068ce465689ce6e33cc6dbbf931113db0bddd816f67c692c301ad5b861fe70a4
   daisy_dmas.lef                511626 80ce98402fd00cac1eaeddd3d5867e6815c6333ad03a23dd34b5f5a9783f1ef1
   daisy_dmas.v                 8709238 aca9244a625c1ba0a76efdfc61ec371030ef712891e8316b77cc8d7859a48fcf
   daisy_dmas.spef             30397033 abe171d20e2a7607983270292aa51c3e6f9e8aca481ed4e09c4b3483151dad5d
   daisy_dmas_func_slow.lib      236888 50075c9d5b75923893b342cbb5bdfbeab698803a9826e23f54482b72dfbd2423
   daisy_dmas_func_typ.lib       236885 6d25b5b925f657aea719043da6d1ad5e329b63b4f0bc501bdc898fad785a20a6
   daisy_dmas_func_fast.lib      236890 e223324166f8b81cb05b10f28729fc8d433aa03d09b45fe7a4d26655544da6d7
   daisy_dmas_shift_slow.lib     237053 c241ada0f697cd4e13f3894180ebde07ddddc54538531a3613ab8efd0454ae3d
   daisy_dmas_shift_typ.lib      237050 2b52de88d90ebeed92f95f169475c978fb4ec9847a346a087bd8eb371cd235b5
   daisy_dmas_shift_fast.lib     237055 969f956cbf8c54d1297c398191b65a920b968761a46ec4846457786f241d6502
   daisy_dmas_func_slow.sdc        5139 55bc28dfc02f1b8c4daf3d1a7a537ae43bb19fc348be7badbc6d08e5c0947397
   daisy_dmas_func_typ.sdc         5131 b5752898ff9cce870edcf114ed081435295f8fada91bd7d05807a5cd681d675e
   daisy_dmas_func_fast.sdc        5137 33fe66f0a66749d6903b578b5d333cc68c01b180b9331b730f38e21280792142
   daisy_dmas_shift_slow.sdc       5161 588855408d04968f0040b090a7d3855a5cb0b25cc5ad22835aacc49f92ed13fb
   daisy_dmas_shift_typ.sdc        5154 54cb948452e4455d29b080e5be084885f779b7c8963c1a52b3281c99e6b98fd0
   daisy_dmas_shift_fast.sdc       5160 d9edad0a5c03c60af9cd213afc328e809aa2f8c384298a513fd9d61b6fc9590e

The netlist is byte for byte the seventh run's. The other text views differ from the seventh run's only in their second line, which names the sha256 of the layout database that they were written from (the ``.odb`` files of two builds differ in bytes that the DEF does not hold, runs/repeatability.rst), and the SPEF in its ``*DATE`` line. The GDS differs in the dates of its library and structure records.
