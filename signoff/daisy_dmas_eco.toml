include = "signoff/daisy_dmas.limits.toml"
name = "daisy_dmas_eco"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# RELEASE 1.3 LAYOUT
# The flags are made in the metal and via layers alone, so every cell of the
# base, fill included, keeps its place, and the base's ports, pins, order and
# outline stay. The layers list names only the layers that the change must
# not touch, since a routed layer fails on every net that it reroutes.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 adds WRITE_ERROR and READ_ERROR to release 1.3's layout on its spare cells, in the metal and via layers up to Metal5, with the supply layers above unchanged"

[[mode]]
name = "func"
sdc = ["constraints/daisy_dmas.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daisy_dmas.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The platform's copy of this Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_regs.u_reset_sync.stages[*]_reg"]
reason = "the register reset pin clears its two-flop reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset pin is sampled by a two-flop synchronizer in the s_axil_aclk domain"

# The workload run's steady-state tile, from the first delay word of tile 1
# to that of tile 2.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# MUTANTS
# The mutant check simulates the RTL as Yosys reads it, without delays, and
# the kit's model of the latch-based gating cell then races at some random
# start states: test=both_resets from a random state gave every pixel of its
# first tile the TUSER of the next one, with no mutant on, while the RTL as
# written passed. Release 1.1 shows it too at seed 13 of the seeds 7 to 14,
# and the count's registers moved seed 7 onto such a state. The wrapper holds
# no logic but the cell.
[[mutants.keep]]
module = "dmas_clock_gate"
reason = "the kit's model of the latch-based clock gating cell needs its delays, which Yosys drops"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "no register holds more than 17 bits, so read data bits 31:17 are always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_delay_tdata[7]", "s_axis_delay_tdata[15]", "s_axis_delay_tdata[23]", "s_axis_delay_tdata[31]", "s_axis_delay_tdata[39]", "s_axis_delay_tdata[47]"]
reason = "bit 7 of each lane's delay byte is ignored, since window offsets are 7 bits"

[[allow]]
what = "unread_input"
names = ["s_axis_delay_tdata[48]", "s_axis_delay_tdata[49]", "s_axis_delay_tdata[50]", "s_axis_delay_tdata[51]", "s_axis_delay_tdata[52]", "s_axis_delay_tdata[53]", "s_axis_delay_tdata[54]", "s_axis_delay_tdata[55]", "s_axis_delay_tdata[56]", "s_axis_delay_tdata[57]", "s_axis_delay_tdata[58]", "s_axis_delay_tdata[59]", "s_axis_delay_tdata[60]", "s_axis_delay_tdata[61]", "s_axis_delay_tdata[62]", "s_axis_delay_tdata[63]"]
reason = "delay bytes 6 and 7 carry no lane at six lanes"
