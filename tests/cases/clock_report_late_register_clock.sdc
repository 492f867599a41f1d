source constraints/daisy_dmas.func.sdc

# s_axil_aclk delivered 0.2 ns late at the pins
set_clock_latency -source 0.2 [get_clocks s_axil_aclk]
