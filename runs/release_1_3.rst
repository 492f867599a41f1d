Release 1.3
===========

Release 1.3 is release 1.2's function on a new full-layer layout with spare cells and release 1.2's outline, ports, pins and pin order (runs/spare_base.rst). Release 1.3 is commit 461b6fd, which holds the record below. This record gives the builds of its layout, the record run and the release run.

Builds
------

The flow of release 1.3 is that of commit 0180940. Commit 9dfea02 changed only the number of cores that make signoff gives the sign-off command, and the commits after it only documents and records. These builds wrote the same final DEF (sha256 ``7c49f376...``; an earlier version of this record gave ``e701fbd3...``, which is the sha256 of no DEF of these builds, as the three final DEFs were read again for release 1.4):

- a clean clone of 0180940 with an empty build folder (``taskset -c 7-14 make signoff RECORD=1 FLOW_CPUS=11-14 ROUTE_CPUS=7-14``, stopped once its layout was built, then ``make handoff``);
- the release run's clean clone of 461b6fd (below);
- the working build of the record run. Its stages up to detailed routing are those of a clean build of 6dde079, whose scripts for them are unchanged since, and the stages from the routed repair on were run with the scripts of 0180940.

The clean build's hand-off set is the record build's, file for file (``diff`` of the two ``daisy_dmas.sha256`` files empty); the record run above lists it with sizes and sha256.

Record run
----------

``make signoff RECORD=1`` on the working build of commit 9dfea02 gave SIGNOFF PASS with every own check passing, from ``build/flow/reports/own_checks.txt``:

.. code-block:: text

   check              result    time  figure
   signoff daisy_dmas PASS     2282s  SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan-sim           PASS      938s  SCAN PASS 8 chains, 774 shifts
   four-state         PASS       12s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency       PASS        4s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power         PASS      626s  idle ratio 6.45% at the typical corner (1.7551 mW idle against 27.2222 mW busy), 6.34% slow, 6.48% fast, limit 15.0%
   stage-balance      PASS       16s  spread 1.384 ns, from E3-E4 at 7.320 ns to E7-E8 at 8.704 ns, limit 1.50 ns
   clock-report       PASS       68s  PASS fast
   correlation        PASS       66s  largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)
   floorplan-check    PASS        5s  flops 5206, without scan 0, latches 0, spare cells skipped 951
   handoff            PASS      290s  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256
   frame-bench        PASS       97s  FRAME PASS: test=frame bit-exact against the model on the RTL in 5 s
   clone record       PASS        0s  18 registers, 108 register copies, 122 copies of common gates, 0 tie cells.
   hand-off set of build/flow: 16 files, each with its size in bytes and its sha256
     daisy_dmas.gds              45950138 176eca53b2cea75fc071d8bc753c6583682eb8238155022efea66946a15325c5
     daisy_dmas.lef                521179 8dab45b0fd38de07b9f73f54ccf09902d83bd4780f32ae4cf525c3c76b2be9b0
     daisy_dmas.v                 8385139 13a7caaa4de883360677252b68dc818b81281535f0f87955f7c618263fdc66e2
     daisy_dmas.spef             30647685 947ed96254b131097e74a8bb4e1f877adeb6ae265297cd274fede598b37e0976
     daisy_dmas_func_slow.lib      237831 fb453965c3ae66e96ebea064a1c466a4eced4f3633ebab713156aeeacb2a9d40
     daisy_dmas_func_typ.lib       237828 78881effe763bce8616b544be92de6294a190beab7a7cd8f0f66822599fda1b2
     daisy_dmas_func_fast.lib      237831 66f9ccb5b001634ef7a4a9b61f695227183d3b46edbdef2d76c84615f7718fce
     daisy_dmas_shift_slow.lib     237997 3994189380e3c6d74e1e4a1f644f79a5bef99905a7bcc289d9939c06359963ab
     daisy_dmas_shift_typ.lib      237994 42dd17b8c15a1966aed781a338812353c328e2f78ed7a6a2842ff8dfe07fa46d
     daisy_dmas_shift_fast.lib     237997 d3097b4763b62e380ba66323eb96d74b791982487c0e0eb229162f3535d98180
     daisy_dmas_func_slow.sdc        5131 f3735ad4e08521b05398684cf48873bcb3c57a7308ac675cddf9560d601a49fd
     daisy_dmas_func_typ.sdc         5127 7aaac0857f106823b1a69cd21438effd075d18b5705f14b15785f07ea78a62cd
     daisy_dmas_func_fast.sdc        5122 2409aa5f0f1d0703a7e7d03a4bd347d4e55abc2f88b6e702cbde27c36a3ef1cd
     daisy_dmas_shift_slow.sdc       5153 1140010720b2d54ddf148fe9d806d177ba1d000860fd3b87a5b9153d5880e7b4
     daisy_dmas_shift_typ.sdc        5150 d528df709a2e9d53baea9830e37f38b93321cc36c728d83a8baccff49b8d470b
     daisy_dmas_shift_fast.sdc       5145 a255b16cdf87414840385769194219ae7ea8783f231a0122f02b8654d5c736f1
   PASS: every sign-off run and every own check

The sign-off figures were
``cell_area_um2=5.821e+05 wire_length_um=1.8063e+06 power_mw=63.355 setup_slack_ns=1.2913 hold_slack_ns=0.060378 timed_endpoints=23391 excepted_endpoints=1346``,
and wrote runs/signoff.csv. Four earlier whole runs on the same layout, with the machine loaded by two other builds and the command on all 15 cores, failed the mutants check alone, at 25 of 30 caught: the equivalence proof of ``u_finalize.increment_5`` stuck at 1 was cut off by its CPU-time limit (``prlimit --cpu=20``), which ``patience`` does not lengthen. A mutants run alone proved it, and make signoff now gives the command 8 cores.

Release run
-----------

Commit 461b6fd was cloned from the working repository into an empty folder and built with ``taskset -c 4-14 make signoff RELEASE=1 FLOW_CPUS=11-14 ROUTE_CPUS=4-11``. The flow took about 70 minutes and wrote the record build's final DEF (``7c49f376...``). Its sign-off, on 8 cores, failed the mutants check alone:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL daisy_dmas (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

The proof of ``u_finalize.increment_5`` stuck at 1 was cut off again (``Reached limit on the number of timeframes (8).`` and nothing after it). The run was stopped, and ``make signoff RELEASE=1 SIGNOFF_JOBS=4`` was run in the same clone on the same build folder, so that the layout stood and only the command and the checks ran again, with no other run on the machine while the mutants were drawn. It gave

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 1232 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS daisy_dmas: 30 passed; not applicable: lock, rebuilt, levels, faults

with every figure equal to the record. The pending list was empty. The proof ended ``Networks are equivalent.  Time =     1.50 sec``.

make signoff then runs the own checks one after another, about 30 minutes. To have their verdicts within the session, the same make targets, with the variables that ``flow/own_signoff.py`` gives them, were run on the release build beside it (``CHECK_BUILD=build/par``, four cores, paused while the mutants were drawn):

.. code-block:: text

   four-state       PASS  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency     PASS  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   stage-balance    PASS  spread 1.384 ns, within 1.50 ns
   clock-report     PASS  PASS slow, typ, fast
   floorplan-check  PASS  PASS: outline, macros, keep-outs, pins, layers, straps and scan flops hold their targets
   frame-bench      PASS  FRAME PASS: test=frame bit-exact against the model on the RTL in 4 s
   scan-sim         PASS  SCAN PASS 8 chains, 774 shifts
   idle-power       PASS  idle ratio 6.45% at the typical corner, every corner within 15.0%
   correlation      PASS  largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)
   handoff          PASS  PASS: 16 files in build/flow/handoff, listed in daisy_dmas.sha256

The hand-off set of the release build is the record build's and the clean build's of 0180940, file for file (``diff`` of the ``daisy_dmas.sha256`` files empty). The views, with their sizes in bytes and sha256:

.. code-block:: text

   daisy_dmas.gds              45950138 176eca53b2cea75fc071d8bc753c6583682eb8238155022efea66946a15325c5
   daisy_dmas.lef                521179 8dab45b0fd38de07b9f73f54ccf09902d83bd4780f32ae4cf525c3c76b2be9b0
   daisy_dmas.v                 8385139 13a7caaa4de883360677252b68dc818b81281535f0f87955f7c618263fdc66e2
   daisy_dmas.spef             30647685 947ed96254b131097e74a8bb4e1f877adeb6ae265297cd274fede598b37e0976
   daisy_dmas_func_slow.lib      237831 fb453965c3ae66e96ebea064a1c466a4eced4f3633ebab713156aeeacb2a9d40
   daisy_dmas_func_typ.lib       237828 78881effe763bce8616b544be92de6294a190beab7a7cd8f0f66822599fda1b2
   daisy_dmas_func_fast.lib      237831 66f9ccb5b001634ef7a4a9b61f695227183d3b46edbdef2d76c84615f7718fce
   daisy_dmas_shift_slow.lib     237997 3994189380e3c6d74e1e4a1f644f79a5bef99905a7bcc289d9939c06359963ab
   daisy_dmas_shift_typ.lib      237994 42dd17b8c15a1966aed781a338812353c328e2f78ed7a6a2842ff8dfe07fa46d
   daisy_dmas_shift_fast.lib     237997 d3097b4763b62e380ba66323eb96d74b791982487c0e0eb229162f3535d98180
   daisy_dmas_func_slow.sdc        5131 f3735ad4e08521b05398684cf48873bcb3c57a7308ac675cddf9560d601a49fd
   daisy_dmas_func_typ.sdc         5127 7aaac0857f106823b1a69cd21438effd075d18b5705f14b15785f07ea78a62cd
   daisy_dmas_func_fast.sdc        5122 2409aa5f0f1d0703a7e7d03a4bd347d4e55abc2f88b6e702cbde27c36a3ef1cd
   daisy_dmas_shift_slow.sdc       5153 1140010720b2d54ddf148fe9d806d177ba1d000860fd3b87a5b9153d5880e7b4
   daisy_dmas_shift_typ.sdc        5150 d528df709a2e9d53baea9830e37f38b93321cc36c728d83a8baccff49b8d470b
   daisy_dmas_shift_fast.sdc       5145 a255b16cdf87414840385769194219ae7ea8783f231a0122f02b8654d5c736f1
 The clone record is written by the flow and equals the record run's. Whether make signoff's own sequence in the release clone came to its end was not seen before this record was committed.
