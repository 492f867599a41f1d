Release 1.3
===========

Release 1.3 is release 1.2's function on a new full-layer layout with spare cells and release 1.2's outline, ports, pins and pin order (runs/spare_base.rst). This record gives the builds of its layout, the record run and the release run.

Builds
------

The flow of release 1.3 is that of commit 0180940. Commit 9dfea02 changed only the number of cores that make signoff gives the sign-off command, and the commits after it only documents and records. These builds wrote the same final DEF (sha256 ``e701fbd3...``):

- a clean clone of 0180940 with an empty build folder (``taskset -c 7-14 make signoff RECORD=1 FLOW_CPUS=11-14 ROUTE_CPUS=7-14``, stopped once its layout was built, then ``make handoff``);
- the working build of the record run. Its stages up to detailed routing are those of a clean build of 6dde079, whose scripts for them are unchanged since, and the stages from the routed repair on were run with the scripts of 0180940.

Record run
----------

``make signoff RECORD=1`` on the working build of commit 9dfea02 gave

.. code-block:: text

   SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: bench_tile_cycles=88064 synth_cells=18945 cell_area_um2=5.821e+05 wire_length_um=1.8063e+06 power_mw=63.355 setup_slack_ns=1.2913 hold_slack_ns=0.060378 timed_endpoints=23391 exceptions=12 excepted_endpoints=1346

and wrote runs/signoff.csv. Four earlier whole runs on the same layout, with the machine loaded by two other builds and the command on all 15 cores, failed the mutants check alone, at 25 of 30 caught: the equivalence proof of ``u_finalize.increment_5`` stuck at 1 was cut off by its CPU-time limit (``prlimit --cpu=20``), which ``patience`` does not lengthen. A mutants run alone proved it, and make signoff now gives the command 8 cores.

Release run
-----------

Not yet run when this record was committed.
