source [file dirname [info script]]/kit.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# FAST CORNER ALONE
# The port delays count from the clock arrival at a reference register that
# the SDC picks by the mean arrival. With both corners in one session it picks
# another register than with the fast corner alone, as sign-off times it, and
# a scan input's hold read 0.08 ns in the routed repair against 0.02 ns in
# the final timing. Hold is therefore repaired once more on the fast corner's
# own view of the repaired wires.
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
read_spef $::env(SPEF)
report_worst_slack -min -digits 3

# REPAIR
# Only endpoints under the margin are touched. Setup at the slow corner is not
# loaded here, and the final timing and sign-off judge it. The electrical
# limits are left to the routed repair: repaired here as well, the fanout
# repair counted the antenna diodes on a leaf gate's enable net as loads and
# split it into two buffers of 450 and 400 fF, which gave the gates 2.8 ns of
# slew.
source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]
set short [llength [find_timing_paths -path_delay min -slack_max 0.08 -group_path_count 1000 -endpoint_path_count 1]]
puts "endpoints under 0.08 ns of hold at the fast corner: $short"
if {$short} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.08
  legalize_repair $block $masters
  reroute_repair $block $before $reports 9_2
}
report_design_area
write_db $::env(OUTPUT)
