Release 1.4 views at sign-off's corners
=======================================

Release 1.4's layout is that of commit d88339e (runs/release_1_4.rst). Commit 0783865 rebuilds its hand-off views, clock figures and stage balance from the extraction as sign-off reads it, holds the rebuilt base to release 1.3's final DEF, and lists the missed margins away from the change in signoff/pending. This record gives the cause of each fault, the figures before and after, and the release run of 0783865.

Extraction at the slow and fast corners
---------------------------------------

Sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one, which it writes as the typical extraction with every capacitance scaled by 1.12 and 0.88 (runs/power_recovery.rst). The repair stages, the final timing and the correlation read the flow's SPEF with the same scaling (``flow/corner_timing.tcl``), but the slow and fast Liberty views (``flow/12_views.tcl``), the hand-off SDCs (``flow/13_handoff_sdc.tcl``) and their read-back (``flow/13_check_sdc.tcl``), the clock report, the stage balance and the idle power at the slow and fast corners read ``final.spef`` as written. The slow views therefore carried 12% less wire capacitance than sign-off's slow corner, and the fast views 1/0.88 of its fast one, both on the optimistic side for the chip. The scaling now lives in ``flow/corner_spef.tcl``, and every session that times or measures power at a corner reads its extraction there. The typical corner reads it as written.

The new check of the hand-off SDCs (``flow/13_check_corner.tcl``, run by ``make handoff`` for each slow and fast SDC) compares each port group's worst setup and hold slack in the SDC's session with the repair stages' session, which the correlation check holds to sign-off's timing. With the scaling in place it still failed on the base, by 11 ps on every ``clk`` group and by 2.6 ps on ``s_axil_*``. The views' sessions read the SDC before the extraction, and the SDC's ``at_mean_arrival`` picks each clock's reference register from the arrivals at the moment it is read, so the hand-off SDC referred its port delays to another register than sign-off's. ``12_views.tcl`` and ``13_handoff_sdc.tcl`` now read the extraction first, as sign-off and the repair stages do, and the check passes for all four SDCs. This order also changes the typical views and SDCs.

Port group slacks of the func slow hand-off SDC's session on the base layout (release 1.3's DEF, working build of 0783865), against the repair stages' session:

.. list-table::
   :header-rows: 1

   * - group and check
     - nominal extraction, SDC first (before)
     - scaled, SDC first
     - scaled, extraction first (now)
     - repair stages' session
   * - ``s_axis_sample_*`` in, setup
     - +1.4926 ns
     - +1.3024 ns
     - +1.2913 ns
     - +1.2913 ns
   * - ``s_axis_delay_*`` in, setup
     - +2.6260 ns
     - +2.4573 ns
     - +2.4462 ns
     - +2.4462 ns
   * - ``s_axis_sample_*`` out, hold
     - +0.5500 ns
     - +0.5342 ns
     - +0.5242 ns
     - +0.5242 ns

The first column is the case ``handoff_corner_nominal`` of ``make handoff-cases``, a session that reads the slow Liberty with the extraction as written and the SDC first, as the views did. The check fails on it with 20 of the 24 group slacks off. +1.2913 ns is sign-off's worst setup slack at the slow corner.

Figures of the project's scripts on the release 1.4 layout, at nominal extraction (release run of d88339e) and at sign-off's scaling (release run of 0783865, equal in its working build):

.. list-table::
   :header-rows: 1

   * - figure
     - limit or aim
     - nominal
     - scaled
   * - stage balance, slow corner
     - 1.5 ns (aim 0.7 ns)
     - 1.383 ns (E3-E4 7.322 ns, E7-E8 8.704 ns)
     - 1.432 ns (E3-E4 7.562 ns, E7-E8 8.994 ns)
   * - ``clk`` register skew, slow
     - 0.5 ns (aim 0.36 ns)
     - 0.456 ns
     - 0.485 ns
   * - ``s_axil_aclk`` mean insertion less ``clk``'s, slow
     - 0.3 ns
     - +0.188 ns
     - +0.124 ns
   * - hold between the clocks, fast, ``clk`` to ``s_axil_aclk`` / back
     - 0.188 / 0.287 ns
     - 0.252 / 0.392 ns
     - 0.233 / 0.413 ns
   * - idle ratio, slow / typical / fast
     - 15%
     - 6.43% / 6.54% / 6.58%
     - 6.46% / 6.54% / 6.56%

The stage balance still meets 1.5 ns, with 68 ps to spare. On release 1.3's layout (the base, working build of 0783865) the scaled figures are 1.433 ns, 0.484 ns, +0.104 ns and 0.238 / 0.405 ns. The integration notes' clock table and alignment paragraph (Clocks) now give the release 1.4 layout at sign-off's corners.

Base of the change
------------------

``make eco`` compares the sha256 of ``build/flow/final.def`` with release 1.3's (``BASE_DEF_SHA256`` in ``flow/eco.mk``, ``7c49f376...``) before the change stage and stops on any other; ``make eco-base`` runs the comparison alone. The figure is the sha256 that this session's working build of 0783865 wrote again from a clean build folder, and that the release run below wrote too. Sign-off's frozen check starts from the rebuilt base (``build/flow/final.odb``), so together they hold the ECO to release 1.3's masks. The case ``eco_base_moved`` of ``make eco-cases`` moves one cell in a copy of the DEF and the comparison fails on it.

Pending list
------------

The margins away from the change (runs/eco_error_flags.rst) stay missed: 49.2 ps at the slow corner over 14 endpoints and 14.1 ps at the fast corner at one, against 10 ps. ``eco-margins`` stands in signoff/pending with that figure and cause. make signoff's summary is now judged by ``flow/pending_rows.py``: a failing check without a row, or a row whose check passed, fails the run, and a run whose every failure has its row ends with "OPEN, not signed off". ``make pending-cases`` (part of ``make test``) runs it on the release 1.4 run's table, which fails without the row (``eco-margins failed and has no row in signoff/pending``), and on the same table with eco-margins passing, which fails against the list with the row.

Release run
-----------

Commit 0783865 was cloned from the working repository into an empty folder and built with ``taskset -c 0-7 make signoff RELEASE=1 FLOW_CPUS=3-6 ROUTE_CPUS=0-7 SIGNOFF_JOBS=4``, from 19:55 to 23:20 UTC, beside a working build and a CI run for the first 70 minutes. The flow wrote release 1.3's base DEF (``7c49f376...``), ``make eco`` passed its base check and wrote d88339e's ECO DEF (``e76fa8db...``) and GDS (``143bf1db...``), and the working build of 0783865 wrote the same files and the same hand-off set, file for file.

The base's sign-off gave SIGNOFF PASS with ``--release``. The ECO's failed the mutant draw alone: 25 of 30 caught, under the 85% bar, because the proof of ``u_finalize.increment_5`` stuck at 1 (mutant 22) was cut off by the command's 20-second CPU limit (its proof log is empty), while the base's run of the same make signoff proved that mutant equivalent and caught 26 of 30. A second ``signoff run signoff/daisy_dmas_eco.toml -j 4 --release`` on the same build folder, with its own ``--out``, gave SIGNOFF PASS (30 passed; setup +1.2913 ns, hold +0.060133 ns, power 63.365 mW, as the record). Clean-clone make test runs of 0783865 (no core count given), 9df4949 and eb948a5 (4 cores, an idle machine) had the same proof cut off, and one of 91ee599 (4 cores, beside this run) did not. The item ``all`` of the mutant check of both configurations now stands in signoff/pending as a ``tool:`` row (eb948a5), which this run did not have. With them, make test passed in a clean clone of eb948a5 with an empty HOME in 15.9 minutes on 7 cores, with that proof cut off again (SIGNOFF PARTIAL, mutants open). The summary's judgement against signoff/pending fails the run on the unlisted ECO sign-off failure, and make signoff exits 2. From ``build/eco/reports/own_checks.txt``:

.. code-block:: text

   check                  result    time  figure
   signoff daisy_dmas     PASS     1645s  SIGNOFF PASS daisy_dmas: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff daisy_dmas_eco FAIL     1465s  SIGNOFF FAIL daisy_dmas_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   scan-sim               PASS      673s  SCAN PASS 8 chains, 774 shifts
   four-state             PASS       11s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency           PASS        3s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power             PASS      593s  idle ratio 6.54% at the typical corner (1.7639 mW idle against 26.9597 mW busy), 6.46% slow, 6.56% fast, limit 15.0%
   stage-balance          PASS       22s  spread 1.432 ns, from E3-E4 at 7.562 ns to E7-E8 at 8.994 ns, limit 1.50 ns
   clock-report           PASS       75s  PASS fast
   correlation            PASS       82s  largest difference 0.0 ps over 32 paths, at _26907_/GATE (setup func slow)
   floorplan-check        PASS        5s  flops 5206, without scan 0, latches 0, spare cells skipped 951
   handoff                PASS      431s  PASS: 16 files in build/eco/handoff, listed in daisy_dmas.sha256
   frame-bench            PASS      207s  FRAME PASS: test=frame bit-exact against the model on the RTL in 6 s
   eco-timing             PASS       65s  typ: PASS
   eco-margins            FAIL       35s  fast: largest difference away from the change 14.1 ps (limit 10 ps) (listed in signoff/pending)
   clone record           PASS        0s  18 registers, 108 register copies, 122 copies of common gates, 0 tie cells.
   FAIL: signoff daisy_dmas_eco failed and has no row in signoff/pending
   FAIL: signoff daisy_dmas_eco, eco-margins; signoff/pending does not match the run

Each own check passed but eco-margins, which stands in signoff/pending. Its figures are those of release 1.4's run: setup 49.2 ps at the slow corner over 14 endpoints, hold 14.1 ps at the fast corner at one. The hand-off set of the release run, with sizes in bytes and sha256. The GDS, LEF, netlist and SPEF are release 1.4's (runs/release_1_4.rst), and the twelve timing views and SDCs are new:

.. code-block:: text

   daisy_dmas.gds              45962844 143bf1db4b20a8c4b8700657ef369bfe5b9bda35f6939e1ca0a83fa11b2660c2
   daisy_dmas.lef                520761 c4d273d95cf9aaa445a04c1c498a3d4d49b57dfa9549135f54cc475c28f2de09
   daisy_dmas.v                 8386004 8e358cf3271c94bc1d7d9e062699f0574b3319c170a209e68320373f40bc60f3
   daisy_dmas.spef             30663769 60069a98abe9f65254ab1fd459b8428e8c6c7958c1073d43228f40469fb9150d
   daisy_dmas_func_slow.lib      237829 f20124920b4ceaf1afe9da1c5a8f88ea8a6aab47f79294d035e9a767f551cb53
   daisy_dmas_func_typ.lib       237827 396617483685dbc99d948bedb8abffb374c7633b19a43a345765767006ab456e
   daisy_dmas_func_fast.lib      237830 cc6cde19ed342dbd95efc9e3e39c6acefe2f1a26da79ae6ed1799cd5bbbe5cfa
   daisy_dmas_shift_slow.lib     237995 efdc96778e04ebb0ca38fd80c301b6d4d87fd797c12e2c8baa88e9381ef16224
   daisy_dmas_shift_typ.lib      237993 69d74a184383626b3bccfeee0444f6281119c09ab9d0a1cd58368d24ecbc2a5e
   daisy_dmas_shift_fast.lib     237996 f1f7e28a9e206a83e84084db41b8f5f793e4c1acb42a5cccc2a78afdefcbcd9d
   daisy_dmas_func_slow.sdc        5132 5fa8928320b0498ff4a395d9a7c0e31e17d703c47aa7e4558506081dad03fa2d
   daisy_dmas_func_typ.sdc         5123 281e676e277fdb023c910fa770e72308e325c6984e5596eb34e6d57f30ab499a
   daisy_dmas_func_fast.sdc        5113 87799ed37db8ce80ee31b7155b4e1f324c735b9039b5257bdc78c231ce48af15
   daisy_dmas_shift_slow.sdc       5154 7dff701c0daffa6d774406d3cfe458d5daf2b86fa13e7f47d3a069c457719b3e
   daisy_dmas_shift_typ.sdc        5146 22cfd94746f2c1b75ec2460530eea4a3fdf1d150c6ec186b0b842ef9063f4729
   daisy_dmas_shift_fast.sdc       5136 f48f30cd813bb56609eb4021d40818bd0b86f5bf32e92cc5f15b6d314cb1ee09

The bad-input cases were run on the working build of 0783865: ``make eco-cases`` (6 of 6, with ``eco_base_moved``), ``make handoff-cases HANDOFF_BUILD=build/eco`` (7 of 7, with ``handoff_corner_nominal``), ``make clock-report-cases`` (2 of 2) and ``make pending-cases`` (2 of 2), each failing as it should. ``make test`` passed in a clean clone of 91ee599 with an empty HOME in 13.9 minutes on 7 cores.
