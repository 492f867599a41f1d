include = "signoff/daisy_dmas.limits.toml"
name = "daisy_dmas_eco"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# RELEASE 1.1 LAYOUT
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# EXCEPT, WRITTEN BY flow/eco_except.py
except = [
  "_13139_", "_15624_", "_15625_", "_15626_", "_15627_", "_15628_",
  "_15629_", "_15630_", "_15631_", "_15632_", "_15633_", "_15634_",
  "_15635_", "_15636_", "_15637_", "_15638_", "_15639_", "_15640_",
  "_15641_", "_15642_", "_15643_", "_15644_", "_15645_", "_15646_",
  "_15647_", "_15648_", "_15649_", "_15650_", "_15651_", "_15652_",
  "_15653_", "_15654_", "_15655_", "_15656_", "_15657_", "_15658_",
  "_15659_", "_15660_", "_15661_", "_15662_", "_15663_", "_15664_",
  "_15665_", "_15666_", "_15667_", "_15668_", "_15669_", "_15670_",
  "_15671_", "_15672_", "_15673_", "_15674_", "_15675_", "_15676_",
  "_15677_", "_15678_", "_15679_", "_15680_", "_15681_", "_15682_",
  "_15683_", "_15684_", "_15685_", "_15686_", "_15687_", "_15688_",
  "_15689_", "_15690_", "_15691_", "_15692_", "_15693_", "_15694_",
  "_15695_", "_15696_", "_15697_", "_15698_", "_15699_", "_15700_",
  "_15701_", "_15702_", "_15703_", "_15704_", "_15705_", "_15706_",
  "_15707_", "_15708_", "_15709_", "_15710_", "_15711_", "_15712_",
  "_15713_", "_15714_", "_15715_", "_15716_", "_15717_", "_15718_",
  "_15719_", "_15720_", "_15721_", "_15722_", "_15723_", "_15724_",
  "_15725_", "_15726_", "_15727_", "_15728_", "_15729_", "_15730_",
  "_15731_", "_15732_", "_15733_", "_15734_", "_15735_", "_15736_",
  "_15737_", "_15738_", "_15739_", "_15740_", "_15741_", "_15742_",
  "_15743_", "_15744_", "_15745_", "_15746_", "_15747_", "_15748_",
  "_15749_", "_15750_", "_15751_", "_15752_", "_15753_", "_15754_",
  "_15755_", "_15756_", "_15757_", "_15758_", "_15759_", "_15760_",
  "_15761_", "_15762_", "_15763_", "_15764_", "_15765_", "_15766_",
  "_15767_", "_15768_", "_15769_", "_15770_", "_15771_", "_15772_",
  "_15773_", "_15774_", "_15775_", "_15776_", "_15777_", "_15778_",
  "_15779_", "_15780_", "_15781_", "_15782_", "_15783_", "_15784_",
  "_26071_", "_26072_", "_26073_", "_26074_", "_26075_", "_26076_",
  "_26436_", "_26437_", "fanout10253", "fanout10254", "fanout10255", "fanout10777",
  "fanout10778", "fanout10897", "fanout10898", "fanout10899", "fanout10900", "fanout10901",
  "fanout10902", "fanout10903", "fanout10904", "fanout10905", "fanout10906", "fanout10907",
  "fanout10908", "fanout10909", "fanout10910", "fanout10911", "fanout10912", "fanout10913",
  "fanout10914", "fanout10915", "fanout10916", "fanout10930", "fanout10931", "fanout10932",
  "fanout10933", "fanout10934",
]
# END OF EXCEPT
reason = "release 1.2 changes release 1.1's routed database by script, so its ports, pins and outline stay and no cell of it moves; the except list holds the base cells that the ECO removes, the old input cones of the read data and response registers and their 30 repair buffers, swept once the copied cones took their loads"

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

# ECO SIZE
# The patch's synthesis gives 355 cells to copy: 334 in the cones, 20
# registers and one clock gate (build/eco/reports/eco_patch.txt). The ECO may
# add at most twice that, clock buffers and repairs included.
[[goal]]
figure = "cells_added"
max = 710

[[goal]]
figure = "cells_moved"
max = 0
