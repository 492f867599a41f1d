# HOLD BETWEEN THE CLOCKS
# The integration notes let the chip deliver s_axil_aclk up to 0.18 ns late
# and 0.28 ns early against clk, which the fast corner's hold slacks between
# the clocks (0.188 and 0.287 ns with the SDC) must keep. The flow's sessions
# repair those paths against an uncertainty equal to each slack, in place of
# the SDC's 0.05 ns, so that the routed repair's 0.08 ns margin leaves them at
# least 0.03 ns above it. Sign-off, the clock report and the hand-off SDC time
# the SDC alone.
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks s_axil_aclk] 0.188
set_clock_uncertainty -hold -from [get_clocks s_axil_aclk] -to [get_clocks clk] 0.287
