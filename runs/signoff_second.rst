Second whole sign-off run
=========================

The RTL of commit ffebc6f (lane broadcast registers with a reset) was rebuilt by the flow from synthesis to GDS in build/flow (routing and repair scripts as committed in 766c670 and b396379), and a copy of its netlist, database and GDS was judged by ``signoff run`` in full (6 cores, 25 minutes). The verdict was SIGNOFF FAIL with 26 checks passed and 4 failed: slack, clocks, electrical and record. The build was made in the working build folder, not from a clean checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - cells after synthesis (logic)
     - 18,641
     - 18,717
   * - placed cells, utilization
     - 31,618, 56.5%
     - 31,785, 56.5%
   * - worst setup slack, func slow
     - +0.877 ns
     - +0.784 ns
   * - worst hold slack, func slow / fast
     - -0.338 / -0.172 ns
     - -0.264 / -0.183 ns
   * - worst setup slack, shift slow
     - +4.463 ns
     - +3.921 ns
   * - clock arrival clk / s_axil_aclk, slow
     - 4.397 / 4.484 ns
     - 4.307 / 4.478 ns
   * - clock skew, port skew, clock slew
     - 1.249 ns, 0.429 ns, 135 ps
     - 1.339 ns, 0.507 ns, 147 ps
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power, of which SRAMs and clock
     - 66.89 mW, 35.94 and 11.66 mW
     - 67.32 mW, 35.94 and 12.02 mW
   * - static IR drop
     - 0.045%
     - 0.041%
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 90.0%, 85.0%
   * - checks passed
     - 23
     - 26

equiv, rtl, structure and crossings now pass. The remaining misses:

- **slack, hold.** 3 to 7 endpoints, worst -0.264 ns at the slow corner, all from ``s_axis_delay_tdata`` to the E0 offset registers, which the placer pulls to their lanes. The input budget counts from the mean clock arrival, and those registers are clocked up to 0.5 ns later, so the hold repair after the tree still leaves them short.
- **clocks, port skew.** The same registers: ``g_lane[4].u_lane.offset[1]_reg`` is clocked 0.507 ns after the mean, against 0.5 ns. The specification places the E0 registers at the west pins. The fix is to hold the port registers at their pins in placement, which also removes the hold misses.
- **electrical.** Eight pins over the slew limit (worst 3.686 ns at ``u_fir.coefficient_1[11]_reg/D``) and five over their capacitance limit (a fill beat register at 329.5 fF, and bank 2's ``B_DOUT[16]`` at 84.8 fF against 64 fF). A repair stage on the routed database is written and not yet judged.
- **record.** No run has been recorded with ``--record`` yet.

The project's own checks on this layout: the lane latency is 9 edges in every lane, the idle power ratio was 8.58% (2.250 mW against 26.229 mW, on an earlier database of the same RTL), and the four-state simulation found ``scan_out[0]``, ``[3]``, ``[4]`` and ``[5]`` unknown after reset, because those chains ended on flops without a reset. The chains now end on reset flops (commit 0c50dcb), which is not yet rerun.

The routed layout of this run is doc/images/routed.png.
