Third whole sign-off run
========================

The same frozen RTL (ffebc6f) was rebuilt from scan stitching on, with the scan chains ending on reset flops (0c50dcb) and a repair stage on the routed database (flow/9_1_repair.tcl, committed in 9e30830). A copy of the netlist, database and GDS was judged by ``signoff run`` in full (8 cores, about 40 minutes, the DRC alone 33 minutes). As before, the layout was built in the working build folder, not from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - worst setup slack, func slow
     - +0.784 ns
     - +0.929 ns
   * - worst hold slack, func slow / fast
     - -0.264 / -0.183 ns
     - +0.139 / +0.016 ns
   * - worst setup slack, shift slow
     - +3.921 ns
     - +4.050 ns
   * - port skew, clock skew, clock slew
     - 0.507 ns, 1.339 ns, 147 ps
     - 0.498 ns, 1.359 ns, 143 ps
   * - pins over slew / capacitance limits
     - 8 / 5
     - 4 / 2
   * - nets over the antenna ratio
     - 0
     - 6
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power, IR drop
     - 67.32 mW, 0.041%
     - 67.33 mW, 0.041%
   * - placed cells, utilization
     - 31,785, 56.5%
     - 31,805, 56.5%

The routed repair cleared every hold miss and brought the port skew within 0.5 ns. The run's own verdict was SIGNOFF FAIL with 25 checks passed, because the pending rows of the second run for hold and port skew no longer matched a failure (the tool asks for such rows to be removed), and because the repair's rerouted wires broke the antenna rule on six nets (worst ratio 845.5 against 200 on ``u_fill.bus_data[74]`` at a hold buffer). The pending list now holds the antenna, slew, capacitance and record misses only.

The project's own checks on this layout: the four-state simulation passes on the RTL, the synthesized and the final netlist (266 cycles, no control output unknown), and the lane latency is 9 edges in all six lanes on the final database. The scan shift simulation was started and stopped after 10 minutes without a result, so it is not counted.

Next: repeat the antenna repair and detailed routing after the routed repair, as the closing notes advise for rerouted long nets, buffer B_DOUT[16] of bank 2 or move its read register, and record a whole run from a clean checkout with ``--record``.
