include = "signoff/daisy_dmas.limits.toml"
name = "daisy_dmas-spare_trial_layers"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/trial/final.odb"
gds = "build/trial/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daisy_dmas.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daisy_dmas.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The scratch trial's configuration with the routed layers listed as frozen
# too, which must fail on every net that the trial routed again: a layers
# list names only the layers that a change must not touch.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers"]
layers = ["Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only change: one spare flop joins a clock cluster, a reset leaf and a scan chain, and takes its data from a spare inverter"
