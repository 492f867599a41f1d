source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)

# CORNERS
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

# ROUTING RESOURCES
# Metal2 carries the cells' pin access and crowds first, so it keeps the
# largest reserve; the upper layers keep little.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set reports $::env(REPORTS)
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/8_congestion.rpt -verbose

# ANTENNAS
# Diodes found from the global routes go in ahead of timing repair, which
# then sees their load, and detailed routing starts with them in place.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/8_antennas.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUTPUT)
