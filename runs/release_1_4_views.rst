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

Figures of the project's scripts on the release 1.4 layout, at nominal extraction (release run of d88339e) and at sign-off's scaling (working build of 0783865):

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

Commit 0783865 was cloned from the working repository into an empty folder and built with ``taskset -c 0-7 make signoff RELEASE=1 FLOW_CPUS=3-6 ROUTE_CPUS=0-7 SIGNOFF_JOBS=4``, from 19:55 UTC. The flow took about 105 minutes beside other runs and wrote release 1.3's base DEF (``7c49f376...``). The base's sign-off gave ``SIGNOFF PASS daisy_dmas: 30 passed; not applicable: lock, rebuilt, levels, faults`` with ``--release`` in 1645 s, with the eco-margins row in signoff/pending. The ECO's part of the run is not recorded yet.
