Release 1.4
===========

Release 1.4 is release 1.3's base layers with ``WRITE_ERROR`` and ``READ_ERROR`` added to ``STATUS`` in the metal and via layers alone (runs/eco_error_flags.rst). Release 1.4 is commit d88339e. This record gives the builds of its layout and the release run.

Builds
------

Commit d88339e holds the flow of release 1.4 and the record of the ECO's sign-off (runs/signoff.csv). These builds wrote the same base DEF as release 1.3 (sha256 ``7c49f376...``) and the same ECO final DEF (sha256 ``e76fa8db...``) and GDS (sha256 ``143bf1db...``):

- a clean clone of d88339e with an empty build folder (``taskset -c 8-14 make eco FLOW_CPUS=11-14 ROUTE_CPUS=7-14``, then ``make handoff HANDOFF_BUILD=build/eco``);
- the release run's clean clone of d88339e (below);
- the working build of the ECO's record, whose base is a copy of release 1.3's release build.

The clean build's hand-off set is the working build's, file for file (``diff`` of the two ``daisy_dmas.sha256`` files empty). Its LEF has release 1.3's 353 pins, shape for shape, and differs from release 1.3's in its obstructions alone, which follow the routing. The views, with their sizes in bytes and sha256:

.. code-block:: text

   daisy_dmas.gds              45962844 143bf1db4b20a8c4b8700657ef369bfe5b9bda35f6939e1ca0a83fa11b2660c2
   daisy_dmas.lef                520761 c4d273d95cf9aaa445a04c1c498a3d4d49b57dfa9549135f54cc475c28f2de09
   daisy_dmas.v                 8386004 8e358cf3271c94bc1d7d9e062699f0574b3319c170a209e68320373f40bc60f3
   daisy_dmas.spef             30663769 60069a98abe9f65254ab1fd459b8428e8c6c7958c1073d43228f40469fb9150d
   daisy_dmas_func_slow.lib      237830 4b175b163afcc766a2d596bbe400cb04f26a55304da090287fb2fd1644f7931f
   daisy_dmas_func_typ.lib       237827 9cd32ebfc5bc3e1494fac41000f9c4a36542041bd32e129b3b9d23abebd1f06b
   daisy_dmas_func_fast.lib      237830 baa41fc24b11a682946e2d91572ecc772bc99bebe7f6b9e81738d4f7d1afaf43
   daisy_dmas_shift_slow.lib     237996 5f779455bc90c59773b9707b2eafe3269f381eab0092d46f49bd78ba5c5fbdce
   daisy_dmas_shift_typ.lib      237993 d561712c7a9331c1ef0f45f52b0b0a698a0fdde112f6aedb06c05c07a065bda8
   daisy_dmas_shift_fast.lib     237996 188ed944208810b16bdd431300c5d43dc17b8b8f22b4ef99244cade227f5f102
   daisy_dmas_func_slow.sdc        5130 7bb612091f6c056a128aed1b9ffad7e218013c915395490e9f9aea025a9e5e55
   daisy_dmas_func_typ.sdc         5117 8dce25bcea0b0aabad1137002e5b75e6d2b6a398f052334c7f9272f770ba8d61
   daisy_dmas_func_fast.sdc        5121 4ec6c60d1304f4f57cf646baa640f8d0202520ab2da70cd56f5e54f944ab2ef4
   daisy_dmas_shift_slow.sdc       5152 f31e877e949a55115ff13cc73dc0ae79f953d536ae6a9f7a430d33f265f6737e
   daisy_dmas_shift_typ.sdc        5140 03cee3056e2898d9e48e8c55f467d39c9723780ffb754ec1fb782e1fe582fb80
   daisy_dmas_shift_fast.sdc       5144 bf1c4d4dae5a7bfdb05b1df86783f5117ff0c476033f84c66e818db8f5ef9302

Release run
-----------

Commit d88339e was cloned from the working repository into an empty folder and built with ``taskset -c 0-7 make signoff RELEASE=1 FLOW_CPUS=4-7 ROUTE_CPUS=0-7 SIGNOFF_JOBS=4``, from 09:53 to 12:32 UTC. The flow took about 70 minutes and wrote release 1.3's base DEF (``7c49f376...``); the ECO stage then wrote the ECO DEF and GDS above. Both sign-off runs gave SIGNOFF PASS with ``--release``, every figure within the record (runs/signoff.csv), and every own check passed but the margins away from the change, which make signoff reports as FAIL (exit 2). From ``build/eco/reports/own_checks.txt``:

.. code-block:: text

   check                  result    time  figure
   signoff daisy_dmas     PASS     1238s  SIGNOFF PASS daisy_dmas: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff daisy_dmas_eco PASS     1297s  SIGNOFF PASS daisy_dmas_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan-sim               PASS      917s  SCAN PASS 8 chains, 774 shifts
   four-state             PASS       13s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency           PASS        4s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power             PASS      645s  idle ratio 6.54% at the typical corner (1.7639 mW idle against 26.9597 mW busy), 6.43% slow, 6.58% fast, limit 15.0%
   stage-balance          PASS       16s  spread 1.383 ns, from E3-E4 at 7.322 ns to E7-E8 at 8.704 ns, limit 1.50 ns
   clock-report           PASS       71s  PASS fast
   correlation            PASS       65s  largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)
   floorplan-check        PASS        4s  flops 5206, without scan 0, latches 0, spare cells skipped 951
   handoff                PASS      269s  PASS: 16 files in build/eco/handoff, listed in daisy_dmas.sha256
   frame-bench            PASS      176s  FRAME PASS: test=frame bit-exact against the model on the RTL in 6 s
   eco-timing             PASS       50s  typ: PASS
   eco-margins            FAIL       34s  fast: largest difference away from the change 14.1 ps (limit 10 ps)
   clone record           PASS        0s  18 registers, 108 register copies, 122 copies of common gates, 0 tie cells.
   FAIL: eco-margins

The figures of both sign-off runs equal the record's: base setup +1.2913 ns, hold +0.060378 ns, power 63.355 mW, IR drop 0.046%, port skew 0.176 ns; ECO setup +1.2913 ns, hold +0.060133 ns, power 63.365 mW, IR drop 0.046%, port skew 0.565 ns (``s_axil_aclk``), nets_rerouted 42 with no cell added, removed, resized or moved. The hand-off set is the clean build's and the working build's, file for file (``diff`` of the ``daisy_dmas.sha256`` files empty), as listed above. The margins away from the change are missed as in runs/eco_error_flags.rst (slow 49.2 ps over 14 endpoints, fast 14.1 ps at one), so release 1.4 is signed off by the sign-off command at both levels with that project target open.
