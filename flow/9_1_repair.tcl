source [file dirname [info script]]/kit.tcl
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# CORNERS
# The routed design is timed on its extracted parasitics. Hold held at the
# estimates of global routing but not on the real wires: the long nets from
# the west pins to the far lanes came out faster, and a few weak drivers on
# long routes passed the slew limit.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

# REPAIR
source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental

# Sign-off reads every capacitance 12% over the nominal extraction at the slow
# corner, and after this repair's rerouting one flop's net came out at 296 fF
# (331 fF in sign-off, against 300 fF). Slew and capacitance are therefore
# repaired to 70% of the limits.
repair_design -slew_margin 30 -cap_margin 30

# Setup is repaired to 1.3 ns, which reaches only the enables of a few leaf
# clock gates, since every bank read path has more. Sign-off timed the worst
# of them 0.21 ns below this flow's figure. Hold is repaired to 0.08 ns here,
# and the next stage repairs it again with the fast corner alone.
repair_timing -setup -setup_margin 1.3 -repair_tns 100
repair_timing -hold -hold_margin 0.08

# Timing repair left one driver over the fanout limit (9 loads against 8), so
# the limits are repaired once more after it.
repair_design -slew_margin 30 -cap_margin 30
legalize_repair $block $masters
reroute_repair $block $before $reports 9_1
report_design_area
write_db $::env(OUTPUT)

# The next stage times the repaired wires, extracted after the database is
# written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
