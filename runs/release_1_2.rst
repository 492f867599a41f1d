Release 1.2
===========

Release 1.2 adds the ``SATURATED`` register to release 1.1's layout as a functional ECO (runs/eco_saturation.rst). Its layout comes from the scripts of commit 0b5e41c. Release 1.2 is commit 2fcba28. This record gives the two clean builds of 0b5e41c, the record run and the release run.

Two clean builds
----------------

Commit 0b5e41c was cloned twice from the working repository, each clone with its own empty build folder under /var/cache, and built side by side with four threads a stage and eight for detailed routing:

- clone A: ``taskset -c 7-14 make signoff RECORD=1 FLOW_CPUS=8-11 ROUTE_CPUS=7-14``, the record run below;
- clone B: ``taskset -c 0-7,12-14 make signoff FLOW_CPUS=12-14,0 ROUTE_CPUS=0-7``, stopped once both layouts were built and its sign-off of the base had started, to free the cores for the release run; its hand-off set was then written by ``make handoff CHECK_BUILD=build/eco HANDOFF_BUILD=build/eco``, the command that make signoff runs for it.

Both wrote the same files:

.. code-block:: text

   base final DEF   dbcd6e1c0ed221b62b24cccbf5bd68b1efdd257b68457e0ffdcea091a19b6563  (release 1.1's)
   ECO final DEF    1c1d80afbb676e176d3a6545ea77b213c58db5db728860c6bf8fb38b6cce3f88
   ECO final GDS    25daa374bc3817570e2911045c4f5f6c1fefa92323dba008fc50e67af6830fe7

and the same hand-off set, file for file (``diff`` of the two ``daisy_dmas.sha256`` files empty, ``sha256sum -c`` passing in each folder):

.. code-block:: text

   daisy_dmas.gds              45948868 25daa374bc3817570e2911045c4f5f6c1fefa92323dba008fc50e67af6830fe7
   daisy_dmas.lef                514136 b57a6fafa71075349bc12c7f3094f065aa9eeb8af7253cd77fdfc8c27ceabb5e
   daisy_dmas.v                 8290706 e1be0e6b37a50adc59157099aa5a324e7b3187b218a71599a2acec90b210e117
   daisy_dmas.spef             30550377 6b3b712d18b475b0a2e41f22a2e2142d9c6b6ac010ff77df31d9cb06a2b81b75
   daisy_dmas_func_slow.lib      237826 bec33f08b290a85a9dc9a88f5e6c28f677e7601b5b488a1ebe1993f276514537
   daisy_dmas_func_typ.lib       237823 6da048789869fa337096613ecd3f78fe1d2490dd4a139ff4b84d1ac975721fd9
   daisy_dmas_func_fast.lib      237827 03b5e0f96b5e79307907a17f7ca8f78d70fcbae35c96b0aecaf1469b1fad1e9f
   daisy_dmas_shift_slow.lib     237992 b0583492a176065d614566d934a8b53160d06ad5725ca74e18b4042704a93e8d
   daisy_dmas_shift_typ.lib      237988 d93ef90f02a615ecdcee58def19cd5af6a076d2a28d248a6389ae0aca3ad37ce
   daisy_dmas_shift_fast.lib     237993 1c1999524a5f11b50fcf248879d46eaed032f88ba85ed81ae70fb2f3cfa45274
   daisy_dmas_func_slow.sdc        5127 05c07725ac64b6805c13643f0439d7de41f3af34c93bef11e92d021b6479c918
   daisy_dmas_func_typ.sdc         5124 d5652be1c5edd35193c37da00acda0d3c8b8b64285eca866b44cc4789a575c9e
   daisy_dmas_func_fast.sdc        5125 1847f14f174cc4b8d5370913422d0f0f0f421535d29d4e57c01df8ad238a9347
   daisy_dmas_shift_slow.sdc       5149 958bbcf972bb5dc2c3438a6334f81e08affaa0959f548622c5de43a3629718f9
   daisy_dmas_shift_typ.sdc        5147 5ba9d1baf42751b0a8891a01d40a88d479c96fe5ddef3d5761edca4a951dd07b
   daisy_dmas_shift_fast.sdc       5148 0ecdb60d8c6fa41ca4e13071c00e3fe99540e6bf487f1595b71b43480f3ebf4e

The ECO placement databases (``build/eco/1_place.odb``) of the two clones differ in their bytes, while the DEF written from each is the same (sha256 ``177ecf2e...``); the routing stage's results then agree to the byte in DEF and GDS. In clone A the base flow took 2,340 s and the ECO's first detailed routing 5,966 s, with three other runs on the machine.

Record run
----------

``make signoff RECORD=1`` in clone A gave, from ``build/eco/reports/own_checks.txt``:

.. code-block:: text

   check                  result    time  figure
   signoff daisy_dmas     PASS     1532s  SIGNOFF PASS daisy_dmas: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff daisy_dmas_eco PASS     1530s  SIGNOFF PASS daisy_dmas_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan-sim               PASS      268s  SCAN PASS 8 chains, 788 shifts
   four-state             PASS        8s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency           PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power             PASS      313s  idle ratio 6.26% at the typical corner (1.7116 mW idle against 27.3605 mW busy), 6.16% slow, 6.29% fast, limit 15.0%
   stage-balance          PASS        9s  spread 0.970 ns, from E4-E5 at 8.226 ns to E3-E4 at 9.196 ns, limit 1.50 ns
   clock-report           PASS       40s  PASS fast
   floorplan-check        PASS        2s  flops 5206, without scan 0, latches 0
   handoff                PASS      155s  PASS: 16 files in build/eco/handoff, listed in daisy_dmas.sha256
   frame-bench            PASS       61s  FRAME PASS: test=frame bit-exact against the model on the RTL in 3 s
   clone record           PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: every sign-off run and every own check

The base's rows of runs/signoff.csv came out unchanged, since the base layout is release 1.1's to the byte. The ECO's rows moved from those of the first complete ECO layout (runs/eco_saturation.rst, attempt 10) to ``cell_area_um2 565919``, ``hold_slack_ns 0.062371``, ``power_mw 63.4937``, ``setup_slack_ns 1.12564`` and ``wire_length_um 1.8132e+06``. The lock check is not applicable in a clone, which has no lock beside it; in the working repository ``signoff run`` passes it.

The clock report of the ECO layout, slow corner:

.. code-block:: text

   clk                            4966    3.297    3.521    3.746    0.448
   s_axil_aclk                     240    3.265    3.623    3.835    0.570
   s_axil_aclk mean insertion less clk's: +0.102 ns (limit 0.3)

and between the clocks at the fast corner, with the chip's tolerance as the floor:

.. code-block:: text

   clk to s_axil_aclk                8.240      0.290      0.188
   s_axil_aclk to clk                8.847      0.415      0.287

Every bank's B_CLK comes 0.324 to 1.506 ns ahead of its earliest read register.

Release run
-----------

Release 1.2 is commit 2fcba28, which holds the record above; it differs from 0b5e41c only in the order in which the ECO's timing round and correlation script read the SDC and the extraction (shown above to leave the layout unchanged), and in documents and records. ``make signoff RELEASE=1`` was run in a fresh clone of that commit with an empty build folder, four threads a stage and eight for detailed routing (``taskset -c 0-7 make signoff RELEASE=1 FLOW_CPUS=0-3 ROUTE_CPUS=0-7``), so that the sign-off command ran with ``--release`` on both configurations and compared each with runs/signoff.csv. The pending list was empty. The run took 162 minutes: the base flow 27, the ECO stages 108 (its first detailed routing 6,069 s), the two sign-off runs side by side 9, the own checks and the hand-off set 18.

.. code-block:: text

   signoff run signoff/daisy_dmas.toml --release: SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults (exit 0, 474 s)
   signoff run signoff/daisy_dmas_eco.toml --release: SIGNOFF PASS daisy_dmas_eco: 30 passed; not applicable: lock, rebuilt, levels, faults (exit 0, 517 s)
   check                  result    time  figure
   signoff daisy_dmas     PASS      474s  SIGNOFF PASS daisy_dmas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff daisy_dmas_eco PASS      517s  SIGNOFF PASS daisy_dmas_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan-sim               PASS      258s  SCAN PASS 8 chains, 788 shifts
   four-state             PASS        7s  PASS: no control output is unknown after both resets on rtl, 1_synth, final
   lane-latency           PASS        2s  PASS: every path from E0 reaches the pixel sum register in exactly 9 edges in each of 6 lanes
   idle-power             PASS      308s  idle ratio 6.26% at the typical corner (1.7116 mW idle against 27.3605 mW busy), 6.16% slow, 6.29% fast, limit 15.0%
   stage-balance          PASS        9s  spread 0.970 ns, from E4-E5 at 8.226 ns to E3-E4 at 9.196 ns, limit 1.50 ns
   clock-report           PASS       39s  PASS fast
   floorplan-check        PASS        2s  flops 5206, without scan 0, latches 0
   handoff                PASS      161s  PASS: 16 files in build/eco/handoff, listed in daisy_dmas.sha256
   frame-bench            PASS       53s  FRAME PASS: test=frame bit-exact against the model on the RTL in 3 s
   clone record           PASS        0s  18 registers, 108 register copies, 116 copies of common gates, 0 tie cells.
   PASS: every sign-off run and every own check

The ECO configuration's verdict, group by group::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         no lock beside the clone, so nothing was compared
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   SIGNOFF PASS daisy_dmas_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock line is shortened here; the tool's own line names the folder it looked for. Both runs note that the kit's extra rules were not run, as for any release of over 10,000 cells. The record check compared 20 figures of each configuration with runs/signoff.csv, and every one came out equal to its recorded value, for example (ECO)::

   setup_slack_ns     1.1256, recorded as 1.1256 (within 0.2)
   hold_slack_ns      0.062371, recorded as 0.062371 (within 0.2)
   power_mw           63.494, recorded as 63.494 (within 1.27)
   cell_area_um2      5.6592e+05, recorded as 5.6592e+05 (within 1.13e+04)
   wire_length_um     1.8132e+06, recorded as 1.8132e+06 (within 3.63e+04)

The release run wrote the base final DEF ``dbcd6e1c...`` (release 1.1's), the ECO final DEF ``1c1d80afbb676e176d3a6545ea77b213c58db5db728860c6bf8fb38b6cce3f88`` and the ECO GDS ``25daa374bc3817570e2911045c4f5f6c1fefa92323dba008fc50e67af6830fe7``, the third clean build to write each, and its hand-off set (``build/eco/handoff/``, with ``daisy_dmas.sha256``) is file for file the one listed under Two clean builds. Every figure of the README's tables therefore holds for this release.
