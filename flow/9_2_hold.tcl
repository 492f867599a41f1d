source [file dirname [info script]]/kit.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# FAST CORNER ALONE
# Hold is repaired with the fast corner alone, as sign-off times it, so that
# the port delays take sign-off's reference register. With both corners in
# one session a scan input's hold read 0.08 ns in the repair against
# 0.02 ns in the final timing. The hold cells' nets are short, so this
# session needs no estimate under the extraction: with one, repair_timing
# -hold inserted 3 cells for 233 endpoints and stopped at 0.020 ns.
set timing_corner fast
set timing_spef $::env(SPEF)
set timing_sdc $::env(SDC)
set timing_work $::env(WORK)
set timing_repair 0
source [file dirname [info script]]/corner_timing.tcl
source [file dirname [info script]]/clock_tolerance.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
report_worst_slack -min -digits 3

# REPAIR
# Hold is repaired to 0.08 ns, the 0.05 ns that sign-off holds it to plus
# 0.03 ns for the rerouting of the repaired nets. Only endpoints under the
# margin are touched. The electrical limits are left to the routed repair:
# repaired here as well, the fanout repair counted the antenna diodes on a
# leaf gate's enable net as loads and split it into two buffers of 450 and
# 400 fF, which gave the gates 2.8 ns of slew.
# Setup at the slow corner is not loaded here, so a delay cell can take slow
# setup slack that this session cannot see. Sign-off's func slow setup is
# therefore read on the final layout against the +0.946 ns margin.
source [file dirname [info script]]/routed_eco.tcl

set before [net_pins $block]
set masters [cell_masters $block]
set short [llength [find_timing_paths -path_delay min -slack_max 0.08 -group_path_count 1000 -endpoint_path_count 1]]
puts "endpoints under 0.08 ns of hold at the fast corner: $short"
if {$short} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.08
  report_worst_slack -min -digits 3
  legalize_repair $block $masters
  reroute_repair $block $before $reports $::env(STAGE)
}
report_design_area
write_db $::env(OUTPUT)

# A net that a hold cell splits keeps its whole extracted load until it is
# routed again, so its driver reads slower than it will be: four scan hops
# into u_fill repaired to 0.08 ns read 0.027 to 0.046 ns at sign-off. The
# stage therefore runs twice, the second time on the wires that the first
# routed, extracted after the database is written, since extraction drops
# the router's patches.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
