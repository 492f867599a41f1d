Sixth whole sign-off run, compared with the record
==================================================

``make signoff`` was run without ``RECORD`` in a fresh clone of commit ff4fa6b, which holds the fifth run's record in runs/signoff.csv, with an empty build folder. The flow scripts equal those of the fifth run (8a7d1b3). It took 87 minutes: flow 42, sign-off 32, own checks 13.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS daisy_dmas: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure lay within 2% of the fifth run's. The setup slack (+1.039 ns), port skew (0.444 ns), clock skew (1.417 ns), cell area, placed cells (31,906) and IR drop (0.051%) were the same. The hold slack was +0.0287 ns against +0.0286 ns, and the wire length 7 um shorter, because five of the ``s_axil_aclk`` delay buffers came out mirrored the other way and their wires differ. The mutant draw caught 27 of 30 (26 in the fifth run) and 17 of 20.

Every project check passed with the fifth run's figures: scan shift simulation through 8 chains, four-state simulation on the RTL and both netlists, lane latency of 9 edges in every lane, idle power ratio 8.84% (an estimate, as before), stage balance spread 0.998 ns, clock report, floorplan and scan check (53.97% utilization at 1.250) and the clone record.
