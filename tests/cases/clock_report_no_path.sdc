source constraints/daisy_dmas.func.sdc

# Paths from the core clock to the register clock left out
set_false_path -from [get_clocks clk] -to [get_clocks s_axil_aclk]
